=========================
Tolosa-FRQ specification
=========================

Tolosa-FRQ is the requester of a disaggregated-memory fabric adapter, one per x16
port. It accepts one host cache-line read or write per cycle, translates the host
address to a fabric component and address, holds a read or write behind any
unacknowledged write to the same line, and sends the request to the link layer in
512-bit flits under credit flow control. Completions return from the link and leave
toward the host. Every transmitted flit is kept with SEC-DED until the link
acknowledges it, and is sent again from a sequence number on a link error. A
neighbour's 576-bit mesh bus passes through the block on its own clock.

The block is built on ASAP7 at 1.0 GHz as one flat level, ``frq``, of about 48,000
instances and 9 SRAM macros. What is seen at the ports and registers is fixed in the
Tolosa-FRQ interface note, which this specification does not repeat.

Status: the RTL is frozen and the outline is fixed (see RTL freeze). Measured figures name
the run that gave them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - function
     - storage
   * - host input (``frq_host_in``)
     - registers the request, with a two-entry skid so that ``host_req_ready`` is a flop
     - flops
   * - translation cache (``frq_translate``)
     - 512 entries in 2 ways of 256 sets, region to component ID and fabric base, parity
       per entry, LRU bit per set, walker fill, sweep
     - two fakeram_256x64, one per way
   * - write window (``frq_window``)
     - CAM of the 24-bit keys of writes in flight, WINDOW_DEPTH entries
     - flops
   * - issue (``frq_issue``)
     - hazard match, tag and window allocation, issue or stall, error-response queue
     - flops
   * - request tracker (``frq_tracker``)
     - 256 tags with a free list and 64 bits of return state per tag
     - two fakeregfile_128x64 (tags 0 to 127 and 128 to 255)
   * - flit packer (``frq_packer``)
     - header queue of 8 headers and data queue of 4 lines, up to four request headers per
       header flit, followed by the writes' data flits
     - flops
   * - transmitter and replay buffer (``frq_transmit``, ``frq_replay``)
     - sequence numbers, credits, acknowledges, replay, SEC-DED per 128-bit slot
     - four fakeram_256x128 (payload), one fakeram_256x64 (check bits and kind)
   * - receive and response path (``frq_receive``, ``frq_response``)
     - 8-flit receive buffer, completion unpacking, tracker read, tag and window release,
       host responses
     - flops
   * - mesh pass-through (``frq_mesh``)
     - exactly two register stages on ``clk_mesh``, clock-gated by the bus valid
     - flops
   * - ring node and registers (``frq_ring_node``, ``frq_registers``)
     - ring node on ``clk_ring``, registers and counters on ``clk_link``, four-phase
       handshake between them
     - flops

WINDOW_DEPTH is the only sizing parameter. It sets the CAM size and the limit on writes
in flight, and may lie between 64 and 128. It was planned at 96 and is set to 64, the
value nearest 48,000 instances (see Size). SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``frq_ram_256x64``, ``frq_ram_256x128``, ``frq_regfile_128x64``,
``frq_clock_gate``, ``frq_sync2`` and ``frq_reset_sync``.

Request pipeline
================

A request is on the host port in cycle 0. The ``clk_link`` stages end at these edges:

==== ====================================================================================
edge stage
==== ====================================================================================
1    host input register and skid
2    translation macros capture the set index straight from the host input register, and the window key is registered
3    tag compare of both ways, parity check and way select, into the translation result registers
4    issue, where the key is matched against every valid window entry and the request issues or stalls, writing the tag, window entry and issue registers
5    tracker written, and the header (with any write data) enters the packer's queue
6    packer output register drives ``link_tx_*``
7    replay buffer written from the output register, with check bits encoded there
==== ====================================================================================

An isolated request's header is on the link in cycle 6. A request whose header flit
waits behind a write's data flit leaves in cycle 7, which is the limit without
contention. Taking the set index from the host input register, rather than from a
stage of its own, is what keeps the write-then-read case at 7 cycles.

Issue loop
----------

The window entries, the issue state and the issue-stage registers form a one-cycle
loop. A write issued at edge 4 is already in the window flops when the next request is
matched, so the CAM sees it without a bypass. The request issues if it hit (with write
permission for a write), matches no entry, a tag is free, the window has room (writes)
and the packer's queue has room. Otherwise it stalls in place, and every request behind
it waits. The next free tag and the next free window entry are found one cycle ahead,
so the issue cycle tests only ready bits. A stall reaches the stages behind issue
through their clock-gate enables rather than through data-path multiplexers. The skid
absorbs the one request that can arrive after ``host_req_ready`` falls.

The issue registers hand a request to the packer with a valid/ready handshake inside the
block. ``packer_ready`` is a flop output of the packer, high while both its header queue
(8 headers) and its data queue (4 lines) have room for one more entry. An issued request
stays in the issue registers until the packer takes it, and issue stalls while they are
full and ``packer_ready`` is low. Neither queue is visible at the ports.

Both reads and writes that match a window entry wait until that write's completion
frees the entry. The window holds writes only, so a write behind a read of the same
line is not held, and the read may return the old or the new line. We leave that order
free, as the interface note states, because holding writes behind reads would need a
second CAM of every read in flight.

Macro outputs
-------------

The translation and replay macros are single-port, and their outputs change on every
enabled cycle, a write cycle included. Every stage that uses a macro output therefore
registers it, or has the macro read its held address again on each stalled cycle and
after any write. After a walker fill, the set of the request held in the compare stage
is read again and its stall lifts one cycle later.

Miss, fill and errors
---------------------

A translation miss holds the request at issue and sends its region to the walker. Only
an answer for the pending region is accepted. A mapped answer is written into the LRU
way of the set and feeds the waiting request directly. An unmapped answer, or a write
that hits an entry without write permission, sends nothing to the link. Such a request
takes a slot of a two-entry error-response queue and is answered with status 2 or 3. A
parity error in a way is treated as a miss and counted.

The translation macros have no reset. After every link reset, and on a ``CONTROL.FLUSH``
write once the pipeline is empty, a sweep writes valid = 0 into both ways of all 256
sets, one set per cycle, with ``host_req_ready`` held low. The flush also removes
entries when the adapter's translation table changes.

Response side
-------------

A completion queues in the receive buffer until its tracker entry is read. The tag is
freed in that same cycle, never when the completion arrives, so that a header flit of
four completions under host back-pressure cannot let issue reuse a tag whose entry is
still to be read. For a write, the window entry named in the tracker entry is freed one
cycle later. A request that matches an entry in the cycle the entry is freed waits one
more cycle.

============= ========= =============================================================
tracker bits  field     use
============= ========= =============================================================
[15:0]        host_id   returned in the response
[16]          write     selects the window release and zero response data
[23:17]       window    window entry of a write
[63:24]       reserved  0
============= ========= =============================================================

Transmitter
-----------

The transmitter keeps at most 255 flits unacknowledged, so the 8-bit sequence number
never wraps onto one of them. A flit spends a credit at its first transmission only, so
a replay proceeds with no credits, and the link returns exactly one credit per sequence
number. A replay reads the replay macros from the requested sequence number into the
correction registers, one stage ahead of the ``link_tx`` output register. A single-bit
error is corrected and counted. An uncorrectable one stops the transmitter until a link
reset and sets ``STATUS.REPLAY_FATAL``.

The SEC-DED code is a Hsiao (137,128) code over each 128-bit slot, with 9 check bits.
The data columns are the 84 weight-3 columns in ascending order, followed by the nine
rotations of each of the weight-5 patterns 0x01F, 0x02F, 0x037, 0x03B and the first
eight of 0x03D, which gives 52 or 53 data bits per check bit. The four slots' 36 check
bits and the flit kind are stored in the 256x64 macro. The reference model uses the
same columns.

Throughput
==========

A tag is held from issue until its completion reads the tracker. That life is the time
between ``link_tx`` and ``link_rx`` plus 7 cycles of the block's own, 2 on the way out
(issue at edge 4, flit on the link in cycle 6) and 5 on the way back (a receive flit to
an allocatable tag in at most 5 edges). At one request per cycle the 256 tags therefore
carry any round trip of up to 256 - 7 = 249 cycles between the link ports, and we count
the requirement's 256-cycle round trip over the tag's life.

A window entry lives one cycle longer than its tag. Writes in flight are limited to
WINDOW_DEPTH.

The sustained workload repeats read, read, write to random line addresses, with 160
cycles between ``link_tx`` and ``link_rx`` and link credits never exhausted. Its figures
at one request per cycle are:

- writes in flight: (160 + 8) / 3 = 56, which leaves 8 of the 64 window entries spare
- transmit flits: 3/4 header flit and 1 data flit per three requests, 0.58 per cycle
- receive flits: 2 read data flits and a quarter of a completion header flit per three
  requests, 0.75 per cycle (1.0 if every write completion came in a header flit of its
  own)

A second run sends reads alone at 249 cycles. Each read needs one receive flit, because
its tag and status travel on the ``link_rx_tag`` and ``link_rx_status`` sideband beside
the data, so the receive port runs at 1.0 flit per cycle and the transmit port at 0.25.
Without the sideband a read would need 1.25 receive flits, and reads alone would settle
at 800 requests per 1000 cycles.

The 8-entry receive buffer keeps the receive port full when the credit loop takes at
most 8 cycles. The block returns a credit within 4 cycles of the flit, which leaves 4
cycles for the link layer to turn a credit into a flit.

With the 24-bit window key and about 60 valid entries, a random request aliases with a
probability of about 60 / 2^24, or 4 in a million, and the cost is negligible. A 16-bit
key would have stalled about 7% of requests.

Both sustained runs print ``FIGURE req_per_kcycle N``, the requests accepted per 1000
cycles in steady state, and both must reach 1000. The run without contention prints
``FIGURE req_latency_cycles N``, the longest time from host request to header flit,
which must be 7 or less.

Clocks, resets and modes
========================

============ ====== ========= ==========================================================
clock        period source    domain
============ ====== ========= ==========================================================
clk_link     1000   link PLL  every unit except the mesh stages and the ring node
clk_mesh     833    mesh      the two mesh pass-through stages
clk_ring     5000   ring      the ring node
============ ====== ========= ==========================================================

Periods are in ps. The clocks are asynchronous to each other. The only crossing is the
four-phase handshake between the ring node and the link-domain registers, with request
and acknowledge through ``frq_sync2`` and address and data held stable while the
request is high. The mesh bus has no crossing inside the block.

Each domain has its own active-low reset port, passed through ``frq_reset_sync`` and
used as a synchronous reset. No port behind a domain accepts a transfer while it is in
reset, and a reset of one domain leaves the others running.

- ``rst_link_n`` is the adapter's link-down reset. The link layer resets with the block,
  so sequence numbers restart at 0, credits are granted again and both replay states
  start empty, and the remote component discards the outstanding requests. The block
  aborts every outstanding host request and any walk, and the host adapter, which sees
  the same reset, expects no response for them. A completion that still arrives finds a
  free tag and is dropped and counted. The translation sweep runs before
  ``host_req_ready`` rises.
- The link-side acknowledge and read-data registers of the handshake are cleared only
  while the synchronized request is low, and the request synchronizer has no reset, so
  a ring read in flight across a link reset returns the data that was read. The ring
  node drops an acknowledge that arrives with no access outstanding.
- ``rst_mesh_n`` clears the mesh valid bits.
- ``rst_ring_n`` clears the ring node. The registers behind it keep their values.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``,
``test_mode`` is 1, ``scan_en`` is a timed input, every clock runs at 100 MHz and every
port is timed at 3.0 ns in and out. With ``test_mode`` at 1 the reset synchronizers are
bypassed, so that scan controls the resets.

Scan
====

Scan is full, with 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``. No chain mixes
clock domains, so no lockup latch is needed. The flow swaps every flop for its scan
equivalent after synthesis and stitches the chains by location after global placement.
Once the tree and the skew schedule stand, each domain's flops are ordered again by a walk
of the clock tree, so that consecutive flops share a leaf net wherever they can, and cut
into chains of the same lengths on the same ports. A hop between two leaves carries the 5%
derate on the clock path below the point where the two clocks part. On run 27, 75% of the
hops crossed leaves, and they took 6,799 hold buffers (447 µm², 43% of the hold-buffer
area); on a copy of run 27's skew database, ordering by tree left 1,809 such hops, and the
repair stage's hold buffers fell from 6,794 to 4,863.
The scan flops are SDFHx1. SDFHx2, which keeps D and SI on M1 where SDFHx1 has them on
M2, took 7 to 11% off the router's first-pass markers in a trial on one global route, but
as the placed cell (run 12) it is one site wider, left the placer past its feasible density
and cost global route 6% more wire, and the stage's repair stalled at -71.7 ps; so the flow
keeps SDFHx1 (see "Run 11: stronger grid, closed corridor, SDFHx2 scan flops").

========== ====== ====== ===============
domain     chains flops  flops per chain
========== ====== ====== ===============
clk_link   28     15,736 562
clk_mesh   3      1,156  385 or 386
clk_ring   1      102    102
========== ====== ====== ===============

The flop counts are those of the flow run of the depth-64 netlist. The longest chain
holds 562 flops, a 5.6 µs load at 100 MHz. No chain
ends on the first stage of a synchronizer. Every clock gate takes ``scan_en`` on its
test enable.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, wider than tall, sized for 48% utilization of cells and
macros over the core at the floorplan, counted after the scan swap and before placement
repair. It becomes fixed at RTL freeze.

The flow computes the outline from the synthesized netlist and the scan-swap growth.
The figures below are those of the floorplan report of the flow run of the depth-64
netlist.

========================================================= ==============
item                                                      area (µm²)
========================================================= ==============
standard cells at synthesis                               8,314
scan-swap growth                                          1,239
standard cells after the scan swap                        9,553
two fakeram_256x64 (translation), 16.72 x 42 µm each      1,404
one fakeram_256x64 (replay check)                         702
four fakeram_256x128, 16.72 x 84 µm each                  5,618
two fakeregfile_128x64, 8.36 x 33.6 µm each               562
cells after the swap and macros                           17,839
core, 236.52 x 157.68 µm                                  37,294
die, 249.48 x 166.32 µm                                   41,494
========================================================= ==============

Utilization after the scan swap is 47.8%. The core height is rounded to 2.16 µm (two
rows) and the width is 1.5 times the height. The die adds a margin of 6.48 µm on the west and
east and 4.32 µm on the south and north. Before synthesis we estimated 8,900 µm² of
cells after the swap and a core of about 232 by 155 µm. The extra 650 µm² of cells
moved the core by about 5 by 3 µm.

RTL freeze
----------

The RTL is frozen as it stood for run 07, the first pass to GDS, whose last RTL change
opened the receive entry gates from flops alone. The outline is fixed from here: a die of
249.48 by 166.32 µm (41,494 µm²) with a core of 236.52 by 157.68 µm. A later RTL change
needs a reason from a report, a review or a failing test, and goes through the whole flow
again.

Arrangement
-----------

::

                 north edge: ring (west corner), mesh_out (middle), test (east)
   +-------------------------------------------------------------------------------------------+
   | [T0 MY][ch][T1 R0] [K0]  | mesh stage 2 | [R0 MY][ch][R1 R0][R2 MY][ch][R3 R0]    link_rx |
   | host_req regs, skid, key |              | replay macros, 84 µm tall                  pins |
 W | walker            [K1]   |   corridor   |                                             ack | E
   | window CAM, issue        |    40 µm     | correction, replay flit registers       link_tx |
   | host_rsp regs, response  |              | packer, receive buffer                registers |
   |                          |              | [R4 256x64] under R1                   and pins |
   |                          | mesh stage 1 |                                                 |
   +-------------------------------------------------------------------------------------------+
                 south edge: clocks and resets, mesh_in (both beside the corridor)

We placed the macros from the data flow of the two 512-bit buses and of the link ports.

- Host-side logic fills the west half and link-side logic the east half, so the two
  512-bit buses between them (issue to packer, receive to response) cross the corridor
  once each, on M4 and M6. Every macro blocks M1 to M4 over its area, and the replay band
  blocks them across the north of the east half, so both buses reach the east half's logic
  through the south half. The south half therefore holds no macro west of the corridor.
- The mesh bus runs south to north in a corridor 40 µm wide, on M5 and M7, with stage 1
  near the south edge and stage 2 near the north edge. Across 40 µm, M5 (48 nm pitch) and
  M7 (64 nm pitch) give about 1,450 tracks, of which the 576-bit bus takes 40%. The
  corridor stands 6.48 µm west of the core's centre, which gives the east half the width
  of the replay band, its channels and a row strip at the east edge.
- The two translation macros sit against the north edge of the west half, T0 mirrored
  (MY) and T1 unmirrored (R0), so that both pin edges face one common channel where
  compare and select are placed.
- The four 256x128 replay macros sit against the north edge of the east half in two
  pairs. In each pair the west macro is mirrored (MY) and the east one is not, so that
  the pair's pin edges face one channel of 8.1 µm. The band stands 17.28 µm from the core's
  east edge, which leaves 15.1 µm of rows (taps need 14 µm) between slot 3's halo and the
  edge, where the ``link_rx`` port buffers stand beside their pins.
- ``link_tx`` takes the east edge's lower half, south of the band, and its flit registers
  stand in the rows along that edge, each in the row nearest its pin, with the port buffers
  beside them. From there the write data reach both channels' south mouths without crossing
  a macro. Run 27 had its ``link_tx`` pins behind the band with 8.7 µm of rowless strip, so
  the output buffers stood up to 40 µm south of their pins and ``link_tx_flit`` missed output
  setup by 158.5 ps at SS. With the registers in the strip behind the band (run 30) every
  net of theirs crossed slot 3 on M6, and global route overflowed there.
- The 256x64 check macro sits under the first pair. Against the south edge (run 33) it drew
  the demand to the corridor's south end and to its own pin side, and the first global route
  did not end. Correction and the replay flit registers lie south of the band, between the
  channel mouths.
- The two tracker macros are stacked against the corridor's west side in the north half,
  unmirrored, so that their pins face west toward issue. There they stand in the band whose
  horizontal M4 traffic the replay band already stops. Beside the corridor in the south half
  (runs 1 to 29) they blocked 70 µm of the buses' crossing, and global route overflowed
  beside them when the flit registers were placed east of the corridor (runs 26 and 29).
  A bank is narrower than the core grid's M7 pitch, so it carries its own M7 straps.
- Every macro has a halo, and no cell row is left too short for its tap cells.
  The grid's core straps keep the halo only at a macro's east and west edges and run up to its
  north and south edges, so that rows between two macros' halos (under the replay pairs) are
  crossed by straps.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - edge
     - interfaces
     - layers
     - pins
   * - west, upper half
     - ``host_req_``
     - M4, M6
     - 610
   * - west, middle
     - ``walk_``
     - M4, M6
     - 95
   * - west, lower half
     - ``host_rsp_``
     - M4, M6
     - 546
   * - east, upper half
     - ``link_rx_``
     - M4, M6
     - 525
   * - east, middle
     - ``link_ack_``, ``link_replay_``
     - M4, M6
     - 18
   * - east, lower half
     - ``link_tx_``
     - M4, M6
     - 523
   * - south, middle
     - ``mesh_in_``, ``clk_link``, ``clk_mesh``, ``rst_link_n``, ``rst_mesh_n``
     - M5, M7
     - 581
   * - north, middle
     - ``mesh_out_``
     - M5, M7
     - 577
   * - north, west corner
     - ``ring_``, ``clk_ring``, ``rst_ring_n``
     - M5, M7
     - 132
   * - north, east corner
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
     - 66

Signals are routed on M1 to M7 only. M8 and M9 carry power.

Power grid
==========

- Standard-cell rails on M1 and M2 follow the rows.
- Sparse straps on the lower layers join the rails to the mesh above and leave the
  signal tracks free.
- The main mesh is on M8 and M9 over the whole die, with rings or straps reaching the
  macros' supply pins.
- The grid is fed at bump sites on a 50 µm pitch for each net, VDD and VSS offset from
  each other by 25 µm, each a 16 µm pad. Over the die of 249.48 by 166.32 µm that gives
  roughly 15 sites per net.

Static IR drop must stay within 2% per rail. For the analysis each 256x64 and 128x64
macro draws 3 mW and each 256x128 macro 5 mW, 35 mW for the nine (an estimate, because
the macro models carry no power). The cells draw what the sustained workload's activity
gives. The block is one flat level, so it takes the whole 2% from its feed points.

Clock structure and skew schedule
=================================

Each clock is a tree of its own from its port. A wide SLVT buffer stands beside each clock
pin and drives the wire to the tree's root at the centre of the sinks, because the port's
own driver is only a BUFx4. The trees are built from SLVT buffers (BUFx4f to BUFx12),
estimated on M5, and every clock gate with more than 20 sinks is split into copies of at
most 20 sinks, each placed at its cluster's centre, so that the gates sit at the leaves
and the ungated registers are not padded to the gated branches' depth. The copies come
from a k-d split of each gate's registers into groups of near-equal size, cut at the
widest gap over 5 um where one keeps the count, because the global router routes leaf
clock nets on the signal layers (M2 and M3 as well), and a copy whose registers lie in
two places gets a long, slow leaf (run 22: leaves over 30 um fell from 124 to 86). The SRAM clock
pins are taken off the tree before it is built and hung on it by the skew stage, each
through a chain of its own: a buffer beside a tap of the tree, a repeater at most every
40 um, and a last buffer on the row nearest the pin, so that the macro sees a sharp edge
(runs 17 and 18: a cut of gate copies at 60 um made global route worse and was reverted;
the chains gave nine of eleven macro clock pins 37 to 56 ps of slew at global route).

Skew outside the scheduled groups is at most 80 ps. Port registers are balanced as one
group within 25 ps of their mean arrival on ``clk_link`` and 20 ps on ``clk_mesh``,
because sign-off holds them near the mean. The skew stage delays the early ones to 20 ps
short of the latest. The ``clk_mesh`` tree reaches the two mesh stages with at most
350 ps of insertion and 80 ps of skew. Port registers are never scheduled.

Offsets are scheduled for the groups below, each within ±120 ps of the balanced latency
and reached within 15 ps. Insertion delay, offsets included, must stay under 350 ps, so a
late offset can be at most 350 ps less the balanced latency. The balanced ``clk_link``
latency is 342.5 ps (run 07), which leaves no room for the late groups. They are still
applied, because they close the SRAM read paths, and the insertion limit stays open. The
values are set from placed timing with ideal clocks, and applied after the balanced tree,
by adding delay on the leaf nets of the late groups and by hanging the early macros
higher in the tree. ``flow/skew_schedule.tcl`` keeps each offset with its reason, and the
skew stage reports the target and the latency reached for each group.

.. list-table::
   :header-rows: 1
   :widths: 18 27 10 30 15

   * - group
     - members
     - direction
     - reason
     - offset (ps)
   * - translation SRAM clocks
     - ``clk`` of both translation macros
     - early
     - read data earlier for compare, parity and select, and the early edge also meets
       the macros' 50 ps input hold without buffers
     - -30
   * - translation capture
     - translation result registers
     - late
     - compare, parity and way select
     - +20
   * - replay SRAM clocks
     - ``clk`` of the five replay macros
     - early
     - SEC-DED correction, and input hold as above
     - -20
   * - replay capture
     - correction registers, one stage ahead of the ``link_tx`` output register
     - late
     - SEC-DED correction
     - +40
   * - tracker SRAM clocks
     - ``wclk`` and ``rclk`` of both tracker macros
     - early
     - input hold, and the tracker read behind a completion
     - -40
   * - loop registers
     - window entries, issue state, issue-stage registers
     - late
     - the hazard match and issue decision take the time that the capture groups leave
     - +20

The schedule is applied on placement estimates. On the routed database a clock ECO stage measures
every group and the port registers on the extracted wires and moves them by flavour swaps of the
clk_link buffers, keeping a swap only where setup and hold get no worse. The achieved latencies are
in the skew schedule table, which ``make checks`` measures and a script writes. Note that the late
groups put the insertion delay at the balanced latency plus 40 ps, so the specification's 350 ps
needs a balanced tree of about 310 ps; the routed trees so far are about 380 ps (run 27).

Timing budgets
==============

The budgets are at SS, 0.63 V, 100 C with 5% OCV, for a 1000 ps period. The macros have
a typical view alone, so sign-off derates them by 10%, and every figure that rests on
the 218 ps typical access time is an estimate. A scan flop adds about 20 ps to each path,
and the LVT scan flop's clock to output is about 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - path
     - parts (ps)
     - total (ps)
   * - translation read
     - 30 uncertainty, 240 macro access (218 derated by 10%, est.), 30 wire, 180 compare,
       70 select fan-out, 40 multiplexer, 50 setup
     - 640 (est.)
   * - replay read and correction
     - 30 uncertainty, 240 macro access (est.), 40 wire across the macro row, 320 syndrome
       over 137 bits, 80 decode, 45 correction, 50 setup into the correction registers
     - 805 (est.)
   * - hazard loop
     - 30 uncertainty, 80 clock to output, 215 key compare over 24 bits, 140 reduction over
       the matches, 70 issue terms, 140 stall fan-out to clock-gate enables, 80 gate setup
     - 755
   * - host and walker inputs
     - 450 outside, 30 uncertainty, about 500 left for the input buffer, wire and setup
     - 1000
   * - host and walker outputs
     - 450 outside, 30 uncertainty, 80 clock to output, about 440 left for wire and buffers
     - 1000
   * - link inputs
     - 400 outside, 30 uncertainty, about 550 left
     - 1000
   * - link outputs
     - 450 outside, 30 uncertainty, 80 clock to output, about 440 left
     - 1000
   * - mesh input to stage 1
     - 420 outside, 25 uncertainty, about 370 left (833 ps period)
     - 833
   * - mesh stage 2 to output
     - 420 outside, 25 uncertainty, 80 clock to output, about 300 left
     - 833

Each budget counts from the mean clock arrival at the port registers. The scheduled
offsets give the three macro and loop paths their margin. An early macro clock and a
late capture group each add their offset to the path that they bracket, and take it
from the path that follows.

Size
====

Before the RTL was written we estimated the block at depth 96:

================================ =====================================================
part                             estimate
================================ =====================================================
flops                            about 17,300: request pipeline 5,400, receive buffer 4,100, window 3,700 at depth 96, mesh 1,150, response and link registers 1,700, ring and registers 600, tracker free list and control 650
logic and buffers                about 31,000
standard-cell area               about 7,700 µm² at synthesis, 8,900 µm² after the scan swap, about 10,000 µm² after tree and repair
macro area                       8,286 µm²
================================ =====================================================

The first synthesis (ORFS, ASAP7 LVT cells first) at depth 96 gave 61,156 cells, well
above 48,000, so WINDOW_DEPTH takes the smallest accepted value, 64. The flow run of
the depth-64 netlist gives:

================================ ==============
figure                           depth 64
================================ ==============
instances, 9 macros included     49,925
flops                            16,994
cell area at synthesis           8,314 µm²
cell area after the scan swap    9,553 µm²
macro area                       8,286 µm²
================================ ==============

The block is 1,925 instances (4%) above 48,000 at the smallest depth the specification
accepts. The estimate put each window entry at about 70 cells, which would make the
step from 96 to 64 entries about 2,200 cells, yet the count fell by 11,231. The two
netlists also differ in the packer, receive, transmit and SEC-DED RTL, so we have not
separated the window's share.

Verification
============

The interface note and the reference model ``model/frq_model.py`` come before the RTL.
The model is transaction level. It covers translation with LRU, parity, fill and sweep,
the window with its 24-bit key, tags, issue order, flit packing, sequence numbers,
credits, acknowledge and replay with the SEC-DED code above, completions, host
responses and registers. ``python3 model/frq_model.py --self-test`` runs its own checks
and fails on any miss.

The ordering and replay rules are model-checked in Murphi before their RTL (``make
model``, outside CI). The findings are summarized below.

The self-checking top-level testbench (``tb/frq_tb.sv``) is written from the interface
note, apart from the RTL. It models the host, the walker, the link layer and fabric,
the ring master and the mesh source, and a scoreboard checks every response, flit,
credit and replay. It has these runs, each named by its ``+test`` argument:

============ ==========================================================================
run          content
============ ==========================================================================
workload     read, read, write to random lines at 160 cycles, prints ``req_per_kcycle``, gives the activity for power
reads        reads alone at 249 cycles, prints ``req_per_kcycle``
latency      isolated requests and a write followed by a read, prints ``req_latency_cycles``
hazards      write then read, write then write, read then write with either outcome, a key alias, a match in the cycle of a release, a full window
translation  miss, fill, LRU replacement, the held-lookup fill sequences, parity error, unmapped region, write without permission, error responses under back-pressure, stale walk answers
completions  stray completions, fabric errors, four completions in one header flit under back-pressure, every tag in use, reordered completions
link         replay with no credits, replays in traffic and during a replay, acknowledge and replay outside the window and in one cycle, 255 unacknowledged flits, single and double errors
resets       each reset alone in mid-traffic, inputs offered in reset and in the first cycle after it, credits after a link reset
ring         registers, busy answer, a ring read across a link reset, a ring reset during an access, the sweep by FLUSH idle and under traffic
random       random traffic with link errors, fabric errors, error regions and back-pressure
protocol     the protocol model counterexamples: two misses on one region and a fill under a waiting request at every offset, read, write and write of one line
============ ==========================================================================

Sign-off is ``signoff run signoff/frq.toml`` with the locked limits, in the modes
``func`` and ``shift`` at SS, TT and FF. CI runs the lock, design and bench checks,
mutants once the bench passes, the flow through global placement, the early check on
the placed design and the floorplan check. Our own scripts measure what the command
does not: insertion delay and skew outside the groups, each scheduled offset against
its schedule, hold-buffer area at FF, the SLVT share, utilization against the outline,
a scan shift simulation through every chain, and a short four-state simulation in which
no control output is unknown after reset. Each of these is seen to fail once on a bad
input.

Protocol model findings
=======================

The window ordering and the link replay were checked in Murphi at the smallest size at
which requests collide, one model of the messages and one of the issue pipeline cycle
by cycle. With the rules of this specification neither reports an error. Removing any
one rule gives a counterexample, and each counterexample is a directed case of the
testbench. The models, their sizes, run times and what they leave out are in the
Protocol models note.

The models settled these rules, which the interface note states:

- A read is held only by a window entry, so a read followed by a write of the same line
  may return either value. The fabric may complete two requests to one line in either
  order, so write order on a line rests on the window alone.
- At most 255 flits are unacknowledged, one fewer than the sequence count, because the
  two pointers would otherwise read a full window as empty.
- A replayed flit spends no credit, and the partner returns one credit per sequence
  number. A replay that waited for a credit after the last one was spent would never
  get one.
- A tag is freed at its tracker read, never on arrival, and the free lists never offer
  the tag or entry that issue takes at the same edge.
- The one-cycle hold after a window entry is released is not needed for correctness.
  We keep it so that the release stays out of the hazard loop.

With a partner that follows the rules, an acknowledge never passes the replay's
position, and the message model treats that case as an error. The RTL does not move the
position when it happens. The replay goes on to the newest flit and sends the
acknowledged flits again with their own sequence numbers, which is safe because the
replay buffer still holds them while no new flit is sent. The link layer drops them as
duplicates.
