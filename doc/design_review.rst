========================
Tolosa-FRQ design review
========================

The plan was reviewed against the requirements before design work by working concrete
cases through it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every row below is a
fault shown by a failing case. Findings R1 to R12 come from the first review and cases
S1 to S6 from a second review of the same plan. The Tolosa-FRQ specification and the
Tolosa-FRQ interface note carry every fix.

Every finding is fixed in the plan, and the RTL follows it, except S6, which the
design already handled and the interface note now settles. Bench runs are named by
their ``+test`` argument in ``tb/frq_tb.sv``, and the Murphi models are those of the
Protocol models note.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Request X misses and Y waits in compare, reading set 3 off the macro outputs. The
       fill of X into set 5 changes the single-port macro's output to set 5's old word.
       If that word has Y's tag, Y hits with another region's translation and clean
       parity. A variant walks Y twice and puts one region in both ways.
     - high
     - Every stage that uses a macro output registers it or reads its held address again
       on each stalled cycle and after any write. After a fill the held set is read again
       and the stall lifts one cycle later.
     - bench ``translation`` (a fill into the LRU way whose old tag equals the held
       request's, and the same with the held region already cached) and ``protocol``
       (two misses on one region, and a fill under a waiting request, at every offset),
       and the issue-pipeline model (stale macro output, own translation, one region in
       one way)
   * - R2
     - A read leaves as sequence 17 and ``rst_link_n`` pulses. Sequence numbers, credits,
       tags and the replay buffer restart while the link layer keeps its state, so tag 0
       is reused, a replay request names a flit that no longer exists and an old
       completion is returned as new data.
     - high
     - ``rst_link_n`` is the adapter's link-down reset, and the link layer resets with it.
       A completion for a free tag is dropped and counted, and no port accepts a transfer
       in reset.
     - bench ``resets`` (a link reset in mid-traffic, with inputs offered in reset and
       in the first cycle after it), ``completions`` (completions for free tags) and
       ``translation`` (a walk answer after a link reset)
   * - R3
     - At 255 cycles between the link ports a tag lives about 262 cycles, so 256 tags
       give 977 requests per 1000 cycles. The planned workload also needed 70 window
       entries and failed at depth 64.
     - medium
     - The round trip is counted over a tag's life: 249 cycles between the link ports.
       The workload runs at 160 cycles with random lines (56 writes in flight), and a
       reads-alone run at 249 cycles is added.
     - bench ``workload`` and ``reads``, both held to 1000 requests per 1000 cycles by the
       locked goal
   * - R4
     - Four completions arrive in one header flit while ``host_rsp_ready`` is low. If all
       four tags are freed on arrival, issue reuses two of them and their tracker writes
       land before the queued completions read them, so wrong host IDs return and a
       write frees the wrong window entry.
     - medium
     - A tag is freed in the cycle its tracker entry is read.
     - bench ``completions`` (four write completions in one header flit under host
       back-pressure with issue running), and the message model (tag ownership)
   * - R5
     - With a 16-bit window key, random lines and about 60 valid entries, one request in
       about a thousand aliases and waits about 80 cycles with nothing issuing behind it,
       about 7% of the throughput.
     - medium
     - A 24-bit key. The sustained run uses random line addresses.
     - bench ``workload`` (random lines) and ``hazards`` (key alias)
   * - R6
     - With acknowledges held back, flits 0 to 255 go out. The next sequence number
       equals the oldest unacknowledged one, a replay from 0 resends nothing and a
       repeated acknowledge of 255 reads as everything received.
     - medium
     - At most 255 flits are unacknowledged.
     - bench ``link`` (acknowledges withheld until the transmitter stops at 255, then a
       replay from the oldest with acknowledges resuming during it), and the message
       model (no lost flit)
   * - R7
     - The link side raises the ring acknowledge with read data and ``rst_link_n`` falls
       just after. The ring catches the acknowledge and takes cleared data, with no error.
     - medium
     - The link-side acknowledge and read data are cleared only while the synchronized
       request is low. The ring node drops an acknowledge with no access outstanding.
     - bench ``ring`` (a ring read in flight across a link reset, and a ring reset during
       a link-side access) and ``resets`` (a ring reset in mid-traffic)
   * - R8
     - Balanced latency is about 250 ps and cannot go much below 220 ps from a
       south-middle clock pin. A late group at +120 ps arrives at 370 ps, over the 350 ps
       insertion limit.
     - medium
     - A late offset is at most 350 ps less the measured balanced latency. Early offsets
       keep the full 120 ps.
     - our clock script, which checks insertion, skew and each offset against the
       schedule (not run yet, see below)
   * - R9
     - The replay budget ended in the transmit select, which made the ``link_tx`` output
       register the late group. Port registers must lie within 5% of the mean arrival,
       so a late offset above about 60 ps fails sign-off.
     - medium
     - The correction registers, one stage ahead of the output register, are the late
       group. Port registers are never scheduled.
     - the sign-off clocks check and our clock script (not run yet)
   * - R10
     - The walker registers could arrive 70 ps after the other port registers, inside
       80 ps of skew but about 68 ps from the mean. Every mesh flop is a port register,
       and 5% of 833 ps is 42 ps.
     - low
     - Port registers are balanced as one group within 25 ps of their mean on
       ``clk_link`` and 20 ps on ``clk_mesh``.
     - the sign-off clocks check at every corner (not run yet)
   * - R11
     - The core of 222 by 148 µm was sized from the area at synthesis. The scan swap adds
       about 1,200 µm², so the first placement sits near 52% and the floorplan check
       fails from the first landing.
     - low
     - 48% is counted after the scan swap and before placement repair.
     - the floorplan check in CI (``make flow-check``). The flow run of the depth-64
       netlist reaches 47.8% after the scan swap
   * - R12
     - Write W arrives in cycle 0 and read R in cycle 1. With a stage of its own for the
       set index, W's data flit takes cycle 8 and R's header cycle 9.
     - low
     - The macros take the set index from the host input register, so an isolated
       header leaves in cycle 6 and one behind a data flit in cycle 7.
     - bench ``latency`` (a write then a read), held to 7 cycles by the locked goal
   * - S1
     - The translation valid, tag and parity bits sit in SRAM with no reset. After
       power-up a first lookup falsely hits about once in 32,768 and a write goes to a
       random component. A simulation with zeroed memories passes. A remapped region also
       keeps its old target.
     - high
     - Fixed. A 256-cycle sweep writes valid = 0 into both ways with ``host_req_ready``
       low, after every link reset and on a ``CONTROL.FLUSH`` write once the pipeline
       is empty.
     - every bench run, which waits for the sweep and at gate level starts from random
       SRAM contents, bench ``ring`` (sweep by FLUSH, idle and under traffic), and the
       reference model self-test
   * - S2
     - With read completions in header flits, reads alone need 1.25 receive flits per
       request, so the reads-alone run settles at 800 requests per 1000 cycles whatever
       the tags or round trip.
     - high
     - Fixed. A read data flit carries its tag and status on the ``link_rx_tag`` and
       ``link_rx_status`` sideband, so each read needs one receive flit. Header flits
       remain for write completions.
     - bench ``reads`` at 249 cycles, held to 1000 by the locked goal
   * - S3
     - Eight credits are spent on flits 10 to 17 and flit 10 is damaged. If a replay
       waits for a credit, both sides wait forever. If the link also returned credits
       for the discarded flits, the receive buffer can later overflow.
     - high
     - Fixed. A flit spends a credit at its first transmission only, a replay needs
       none, and the link returns exactly one credit per sequence number.
     - bench ``link`` (replay with every credit spent), the message model (replay
       needs no credit, credits conserved) and the reference model self-test
   * - S4
     - A write that hits an entry without write permission meets every issue condition
       and goes to read-only memory. A read of an unmapped region either leaves with a
       meaningless address or blocks the in-order pipeline for good.
     - high
     - Fixed. The walker answer carries a mapped bit. An unmapped answer or a write
       without permission sends nothing to the link and is answered from a two-entry
       error-response queue with status 2 or 3.
     - bench ``translation`` (unmapped region, write without permission, error
       answers under host back-pressure), ``random`` (error regions in random traffic)
       and the reference model self-test
   * - S5
     - With 100 reads outstanding and a walk for region X pending, the link goes down.
       The reads never get a response. After the reset a request misses on region Y and
       the late answer for X feeds it.
     - high
     - Fixed. ``rst_link_n`` aborts every outstanding host request and the walk, and
       the host adapter sees the same reset. A walk answer is accepted only while a walk
       is pending and its region matches.
     - bench ``translation`` (answers for another region, and a walk answer after a
       link reset) and ``resets`` (link reset in mid-traffic)
   * - S6
     - The host reads line L and writes it in the next cycle. The write matches nothing
       and may reach memory first, so the read may return the new data, which an
       in-order model would call wrong.
     - medium
     - Already handled, with no change to the design. The interface note states that
       this order is free, so the read returns the old or the new line, and a host that
       needs the old one waits for the read's response. The scoreboard and the
       reference model accept both.
     - bench ``hazards`` (read then write of one line with either outcome accepted, and
       the write's header flit within 8 cycles) and ``protocol`` (read, write and write
       of one line), the message model (data) and the reference model self-test

The checks that cover R8 to R10 need the clock tree, which is not built yet, so they
have not run.

Closure findings
----------------

The first whole run of the frozen design (run 27) failed sign-off. Its misses were sorted into the
classes below, each with the failing case that run 27 gave and the fix that followed. A row is
closed only by a routed run that the sign-off command or the project's own check passes.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``link_tx_flit`` misses output setup by 158.5 ps at SS (6 outputs) and by 15.1 ps at FF,
       with the worst slew of the run (0.833 ns) on the same path. Every ``link_tx`` pin lay
       behind the replay band, the strip east of it was too short for rows, and the flit
       registers stood west of the corridor, 110 um and more from their pins.
     - high
     - Trackers to the north half out of the buses' crossing, corridor 6.48 um west, band set
       back to leave 15.1 um of rows, ``link_tx`` south of the band with its flit registers in
       the row nearest each pin. Judged at global route (runs 30 to 34); not yet routed.
     - runs 30 to 34 at global route; open until a routed run
   * - C2
     - clk_link insertion 452.9 ps (limit 350), skew outside the groups 104.2 ps (80), port
       registers 40.7 ps (25), all six groups 19.4 to 49.1 ps off target (15), clock slew
       93.5 ps at TT (60). The tree is set on placement estimates, and the late offsets sit on a
       balanced latency of about 380 ps.
     - high
     - A clock ECO stage on the routed database moves group landings by flavour swaps guarded by
       setup and hold (on run 27's database: replay_sram 49.1 to 19.7 ps off, skew 104.2 to
       96.0 ps). A breakdown of the latency put 62% in the main tree's levels; a tree with fewer,
       wider levels is the structural change under trial.
     - make checks on a routed run; open
   * - C3
     - Hold at FF misses by 14.3 ps at 74 endpoints (func) and 18.2 ps at 76 (shift); hold
       buffers are 8.08% of cell area (limit under 8%). 43% of the hold-buffer area sat on scan
       hops between clock leaves.
     - high
     - Chains ordered again by clock tree after the skew schedule; 20 ps of hold margin at
       global route for paths from ``mesh_in`` and ``scan_in``, and ``scan_in`` timed as in
       shift mode for repair; the ECO reads its constraints after its parasitics. Run 32 carries
       9,996 hold buffers (6.12%) at global route.
     - run 32 at global route; sign-off open until a routed run
   * - C4
     - 203 pins over the 320 ps slew limit at SS, most on the ``link_tx_flit`` paths.
     - medium
     - Follows C1; the ECO stage repairs what is left by swaps.
     - open until a routed run
   * - C5
     - Global-route repair meets setup before legalization and loses it after (runs 15 and 18:
       -78.3 and -226.3 ps, cells moved up to 78 um). Run 32 shows the cause: wire buffers put over
       the replay band on the ``link_rx`` nets, moved 40 to 47 um out of it.
     - medium
     - Not fixed. The final whole global route of run 32 reads -39.3 ps after the round's
       -252.4 ps; a route of ``link_rx`` down the row strip is the next step.
     - run 32 (moves listed by the stage)
   * - C6
     - IR drop VDD 1.97% (limit 2%) with little margin; any floorplan change moves macros and
       straps.
     - medium
     - The redrawn floorplan keeps the core grid and its M9 straps, so the bump map is unchanged
       (checked on run 30's grid); the tracker banks get their own M7 straps, since no core M7
       strap crosses them in the north half.
     - sign-off's ir check on a routed run; open
