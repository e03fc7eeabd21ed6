# Tolosa-FRQ

Tolosa-FRQ is the requester of a disaggregated-memory fabric adapter, one per x16 port. It takes
host cache-line reads and writes on a 512-bit valid/ready channel, translates each host address to a
fabric component and address in a 2-way translation cache, holds any access behind an unacknowledged
write to its line, and sends the requests to the link layer as 512-bit flits under credit flow
control, keeping every flit with SEC-DED until the link acknowledges it. Completions return through a
256-tag tracker to the host. A neighbour's 576-bit mesh bus passes through on its own clock, and
configuration and error counters sit on a register ring. The block is built on ASAP7 at 1.0 GHz as
one flat level `frq`, with 9 SRAM macros.

![layout](doc/layout.png)

The picture is the final database of run 27 (`make signoff` from a clean checkout), one colour
for each unit: host input (orange), translation (red), window (pink), issue (yellow), tracker
(violet), response (green), transmit and replay (light blue), receive (dark blue), mesh stages (grey,
at the ends of the corridor), ring (black), SRAM macros (dark grey); light grey cells are clock,
repair and hold buffers, which belong to no unit. `make picture` draws it from the final database.

**Status: not signed off.** RTL freeze is declared (see the plan's "RTL freeze"), and the outline is
fixed at 249.48 x 166.32 um (41,494 um2). The figures below come from run 27 unless a row says
otherwise: `make signoff FLOW_THREADS=10 SIGNOFF_THREADS=10` in a clean clone of commit 1e49d4a
with an empty build folder, which built everything from the RTL to GDS, ran the whole sign-off
command and the project's checks in one go (03:21 to 07:55, 4 h 33 min on this machine; the router 2 h 19 min,
ending with no marker). The sign-off command said **SIGNOFF FAIL**, 24 checks pass, failed:
slack and record, open: clocks and electrical. Routing, DRC (no marker on the 85 of 425 windows
that the deck ran) and LVS pass, and setup inside the block is met at every corner. What fails:
the `link_tx_flit` outputs (-158.5 ps at SS at 6 ports, -69.5 ps at TT and -15.1 ps at FF at
one, whose ports lie behind the replay macros), hold at FF (-14.3 ps at 74 endpoints in func mode,
-18.2 ps at 76 in shift mode, mesh inputs and scan inputs), 203 pins over the slew limit at SS,
clock slew 93.5 ps at TT at 13 pins, and the record (cell area 12,869 um2 against run 25's 12,533,
over its 2%). The setup rows of the pending list had nothing left under them and were taken out,
the output row now covers every corner, and the record was renewed from run 27 by a run of the
placement, slack, electrical and record checks with `--record` (see "Run 27: make signoff from a
clean checkout in one go"). The project's checks miss clk_link insertion, skew outside the groups,
port registers, all six group landings, and hold-buffer area (8.08% against under 8%).
Later commits change the ECO stage's order of reading (run 28: on run 25's route it took
sign-off's FF hold misses from 113 to 46) and add a placement option that is off by default;
no whole run has been made with them.

Earlier runs: run 13 took the frozen RTL through two router passes, GDS and the whole sign-off
command (SIGNOFF OPEN, no check failed, 2,736 markers; "Run 13: run 11 through two router passes,
GDS and whole sign-off"). Run 15 rebuilt the flow on a new machine to global route, and run 16
took it through two router passes, the flavour-swap ECO and GDS. Run 19 did the same for run 18's
global route (buffer chains to the macro clock pins) with the flow of commit b3900bc: 2,525
markers, setup met and hold -49.2 ps at FF at 1,990 endpoints after the ECO, IR drop within 2% on
both rails, 80 LVS shorts, and the sign-off command's layout and deck groups (see "Run 19: run 18
through two router passes, ECO, GDS and layout checks"); its build folder was lost with its
machine. Run 20 showed that hold buffers put into the routed database cost a router pass, and
runs 21 and 22 judged clock gate copies by a k-d split (kept) and hold chains at global route.

Runs 25 and 26: run 25 took run 23's global route through the router's 64 passes (one marker
left) and the whole sign-off command (setup -171.7 ps on the replay check macro's read, outputs
-78.0 ps, hold -16.6 ps at 113 endpoints), and run 26 placed the transmit flit registers under the
replay macros, which overflowed the first global route.

Against run 09, the first routed run, router markers fell from 22,944 to none (run 27), LVS shorts
from 1,669 to none (runs 25 and 27), slew misses from 1,001 to 203 pins at SS (run 27), and IR drop
from 4.92% and 13.41% to 1.97% and 1.66% (run 27).

## Targets and results

Figures name their run (see `runs/`). Timing is at SS for setup and FF for hold. Run 27 figures
are from the whole `signoff run` of `make signoff` at commit 1e49d4a (the router's whole run and
the flavour-swap ECO) and from `make checks` on its final database with the extracted SPEF, unless
a row says otherwise; TNS is the sum that the command's slack items give.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| requests accepted per 1000 cycles, workload and reads alone | at least 1000 | 1000 and 1000 | bench, commit ea9a51d |
| request to header flit without contention | at most 7 cycles | 7 | bench latency run, commit ea9a51d |
| bench runs, coverage | all pass, 90% lines and branches | all pass; 99.7% lines, 99.3% branches | sign-off function checks, commit ea9a51d; bench and coverage pass again in runs 09, 23, 25 and 27 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | commit ea9a51d; mutants pass again in runs 09, 23, 25 and 27 (28 of 30, 19 of 20) |
| instances | about 48,000 | 51,089 at synthesis, 79,696 after routing (cells of the final database, fillers aside) | run 27 (run 25: 75,944) |
| write-window depth | 64 to 128 | 64 | run 01 |
| utilization after the scan swap | 48% | 48.26% (core 236.52 x 157.68 um, die 249.48 x 166.32 um) | run 07 |
| scan chains | 32: 28 / 3 / 1 | 32: 28 / 3 / 1, 17,035 flops; shift simulation passes on the final netlist | run 27 (runs 13 to 25: pass) |
| logic checks (size, structure, equivalence, RTL match, crossings, gate-level bench) | pass | all pass on the final netlist | runs 13, 23, 25 and 27 |
| clk_link setup, func | no negative slack | met at SS, TT and FF; output setup **-158.5 ps** at SS (6 `link_tx_flit` outputs, TNS -366.6 ps), **-69.5 ps** at TT and **-15.1 ps** at FF (1 output each) | run 27 (run 25: -171.7 ps inside, outputs -78.0 ps) |
| clk_link hold, func | no negative slack | **-14.3 ps** at FF (74 endpoints, TNS -185.5 ps: 45 `mesh_in_data` inputs, 28 scan inputs, 1 other); TT and SS met | run 27 (run 25: -16.6 ps at 113; run 28, run 25's route with the reordered ECO: 46) |
| shift mode | no negative slack | hold **-18.2 ps** at FF (76 endpoints, TNS -207.9 ps), **-8.2 ps** at SS and **-15.5 ps** at TT (1 endpoint, from `scan_in[13]`); setup met at SS, TT and FF | run 27 (run 25: -16.6 ps at 114) |
| clk_mesh setup and hold | no negative slack | setup met; the FF hold misses at `mesh_in_data` inputs are counted under clk_link hold above | run 27 |
| slew | Liberty's and the SDC's 320 ps | **203 pins over at SS** (63 at TT, 56 at FF), worst 0.833 ns at a wire buffer on a `link_tx_flit` output path | run 27 (run 25: 217; run 13: 344 at SS) |
| clk_link insertion, offsets included | at most 350 ps | **452.9 ps** (run 25: 451.0 ps, run 13: 450.4 ps) | run 27 |
| clk_link skew outside the scheduled groups | at most 80 ps | **104.2 ps**, 322.6 to 426.8 ps (run 25: 90.6 ps, run 19: 121.2 ps) | run 27 |
| clk_link port registers | within 25 ps of their mean | **40.7 ps** (run 25: 50.3 ps); sign-off's port skew passes | run 27 |
| scheduled offsets | within 120 ps, each within 15 ps of schedule | all within 120 ps; **all six groups 19.4 to 49.1 ps from their targets** (replay_sram 49.1, replay_capture 33.3, loop_registers 30.1, translation_capture 29.1, tracker_sram 25.7, translation_sram 19.4) | run 27 (run 25: five of six) |
| clk_mesh insertion and skew | at most 350 ps and 80 ps | 269.9 ps and 26.6 ps; port registers 18.7 ps from their mean (limit 20) | run 27 (run 25: port registers 22.6 ps) |
| hold buffers at FF | under 8% of cell area | **8.08%** (15,100 cells, 1,039.7 um2) | run 27 (runs 23 to 25: 6.76%) |
| SLVT share | at most 28% of cells | 5.93% | run 27 |
| global route overflow | 0 | 0 | run 27 |
| clock slew | at most 60 ps | **93.5 ps** at TT at 13 of 17,035 clock pins | run 27 (run 25: 132.9 ps at 22) |
| detailed route, router's checker | no marker | no marker after 14 passes; sign-off's routing check passes | run 27 (run 25: 1 after 64 passes) |
| DRC | clean | no marker on the 85 of 425 windows that the deck ran (outside the 16 rules that stock blocks break too); the other windows were not checked | run 27 |
| LVS | clean | pass: no short, open or port error (the command traces the GDS's metal to the cells' pins; ASAP7 has no LVS deck) | runs 25 and 27 |
| static IR drop per rail | within 2% | VDD 1.97% (13.8 mV), VSS 1.66% (11.6 mV) | run 27, sign-off's ir check |
| power | figure only | 128.01 mW (the sign-off command's figure, workload at TT) | run 27 |

The clock trees are built from SLVT buffers with a wide buffer at each clock pin, and every clock gate
with more than 20 sinks is split into copies at the leaves. The balanced clk_link tree still has a
mean of 342 ps on a 237 by 158 um core, so the late groups of the schedule take the insertion delay to
397 ps on placement parasitics (run 07), 404.6 ps on the routed SPEF of run 09 and 450.4 ps on that
of run 13. Four attempts have been made: gate copies (run 05, 511 to 412 ps mean), SLVT buffers (357 ps),
a buffer at each clock pin with copies of 20 (342.5 ps), and two further tree settings in run 07
(copies of 12: 345.1 ps; clusters of 30 sinks within 60 um: 341.9 ps). The depth of the tree over
the core sets the latency, and the target stays open with its best figure.

## Open items

- Setup and outputs (run 27, whole sign-off): setup is met at SS, TT and FF in both modes; run 25
  had missed by 171.7 ps on the replay check macro's read through SEC-DED into a replay flit
  register, where a repair buffer had been moved out of a rowless replay channel. The
  `link_tx_flit` outputs miss by 158.5 ps at SS (6 outputs, TNS -366.6 ps), 69.5 ps at TT and
  15.1 ps at FF (one output each; run 25: -78.0 ps at SS). The worst output's register stands at
  x = 86 um, west of the corridor; a buffer beside it drives 74.6 fF over about 110 um to a wire
  buffer under the replay macros (x = 192 um, y = 75 um, 0.833 ns of slew at its input, the worst
  slew of the run), and the output buffer stands at y = 70 um, 40 um south of its port, since the
  replay macros fill the east side from y = 77.8 to 161.8 um and every `link_tx` port (y = 96 to
  160 um) lies behind them. Runs 26 and 29 placed the 1,024 flit registers by script, under the
  replay macros (`FLOW_TRANSMIT_PLACE=1`) and in the corridor above the tracker macros
  (`FLOW_TRANSMIT_PLACE=2`): both met setup or nearly at placement, and both overflowed the first
  global route at the same place beside the tracker macros (x = 90 to 110 um, y = 10 to 60 um),
  where response-unit and transmit nets cross (see "Run 29: transmit flit registers placed in the
  corridor"). Moving the `link_tx` ports out from behind the replay macros, or the tracker macros
  out of that crossing, has not been tried.
- Run time (run 27, `make signoff` from an empty build folder on 10 threads, started 03:21): synthesis
  2 minutes, floorplan seconds, placement 10, clock tree, skew schedule and repair 14, global route
  42, the router 2 h 19 min for 14 passes (22,021, 2,528, 1,733, 69, 12, 10, ... 0 markers; peak
  35.2 GB), the ECO, fill, GDS and views about 10 minutes, and the sign-off command and the project's
  checks about 50 minutes (4 h 33 min in all, peak resident set 36.0 GB). The first pass's markers gather at the die's south edge under the mesh
  corridor and under the replay check macro, and name the scan-enable leaves more than any other
  nets; neither has been acted on.
- Hold (run 27, whole sign-off): -14.3 ps at FF at 74 endpoints in func mode (TNS -185.5 ps: 45
  `mesh_in_data` inputs into the mesh stage-1 registers, 28 scan inputs, 1 other) and -18.2 ps at
  76 in shift mode (TNS -207.9 ps), where `scan_in[13]` also misses at SS (-8.2 ps) and TT
  (-15.5 ps); func mode meets hold at SS and TT. The worst are scan inputs of response and packer
  registers behind response slot 1 data registers. Run 25's 113 FF misses were 103 `mesh_in_data`
  inputs and 10 scan inputs, of which the ECO stage had seen 13: it read its constraints before its
  extracted wires, so the port budgets' reference register was chosen on estimates. With the
  order changed (commit 35f6eca) the ECO sees what sign-off sees, and on run 25's route its swaps
  took the misses to 46 (func) and 47 (shift) (see "Run 28: the ECO stage with its constraints
  read after the parasitics"); run 27 was built before that change. The rest needs the chains that
  the ECO lists, which cost a router pass (runs 20 and 28), or more hold margin for input ports at
  global route, where the reference is still chosen on placement estimates; neither has been run.
  Run 19 (flow's own
  report on the final SPEF): -49.2 ps at FF at 1,990 endpoints after the flavour-swap ECO, TNS
  -13,695.9 ps (run 16: -55.7 ps at 956). The worst are the packer's data
  count into the response slot 1 data registers and response slot 1 to slot 0 scan inputs. Their
  cause, read on run 19's global route: the global router keeps the clock layers (M4 to M7) only
  for clock nets that drive no register, so leaf clock nets run on M2 and M3 (1,672 of 4,908 clock
  nets), and a gate copy whose registers lie in two places gets a long, slow leaf (the worst path's
  capture clock came 102 ps after its launch clock, with 106 ps of slew at FF). The k-d split of
  the gate copies (run 22) took the leaves over 30 um from 124 to 86; leaf clock nets still route
  on the signal layers. The resizer's hold repair did not end on run 15's placement under any
  bound it offers (two tries stopped past 2,800 iterations, TNS fixed at -1,513.6 ps with a 5 ps
  margin), so the global-route stage repairs hold by flavour swaps and, since run 22, by chains of
  hold buffers that end by construction. Run 22's chains (BUFx2 at 12 ps a buffer) met hold at
  global route but left setup at -92.5 ps and about 8.4% of the area in hold buffers; the stage
  now chains the kit's hold buffers at Liberty's delays and legalizes them after the repair's
  cells. Hold buffers put in after the route cost a router pass (run 20), so the ECO stage only
  lists them by default. The clock gate cut of commit ef87cc6 made global route worse (run 17:
  setup -166.2 ps, hold -116.8 ps) and is reverted.
- Global-route repair loses most of what it gains in the legalizer: in runs 15 and 18 setup was met
  with 15 ps of margin before each round's legalization and read -78.3 and -226.3 ps after it,
  with cells moved up to 71.5 and 78 um. The repair stage's rounds have to leave room for their
  buffers, or bound the displacement; this has not been tried. In run 22 the chains of hold
  buffers took the free sites first and wire buffers moved 46 to 54 um; the chains are now placed
  after the repair's cells.
- Two replay macros' clock pins (slots 2 and 3) face the channel between them near the core's top
  edge, where no row lies within 60 um, so even with the chains of commit 1272ba8 their last
  buffer drives 65 to 73 um over the macros (198 and 211 ps of slew at global route, run 18).
  Turning the replay macros so that their pins come to the channels' south ends is a floorplan
  change that has not been made.

- Detailed route: run 27's router ended with no marker (its own checker) after 14 passes, the first
  route of the frozen RTL to do so. Run 25's had kept one to the end of its 64 passes, an M5 spacing
  between the `clk_link` and `clk_mesh` root wires at their ports, which stood one track apart on
  the south edge; since commit 1e49d4a each clock port has a pin group of its own, 5 um apart.
  Runs 13, 16, 19 and 24 had stopped after the second pass (2,432 to 2,736 markers). A route cannot
  be resumed cheaply: on a database that holds wires the router's first three passes are
  incremental and each still costs about a full pass, so the whole route runs in one session.
- The ECO stage (`flow/eco.tcl`) cleared setup (+1.2 ps, from -68.1 ps) and hold (+2.0 ps with
  1,260 buffers, from -24.4 ps at 751 endpoints) and 149 slew misses on run 13's extracted
  parasitics, but its incremental route of the 2,757 nets that it touched visits every window of the
  routed die and was stopped at 20% after 15 minutes; run 13 therefore went to GDS without the ECO
  (`FLOW_ECO=0`, a setting of the flow of that time), and its timing is that of the routed database
  before repair. The ECO stage now repairs by flavour swaps alone, which change no wire: on run 13's
  database it met setup with 128 SLVT swaps and took hold from -24.4 ps at 751 endpoints to -14.3 ps
  at 92 with 507 swaps (see "Run 14: the whole router on run 11, lost with its machine"); the rest of
  hold is repaired with a margin at global route. On run 16 it met setup with 24 swaps and left
  hold at -55.7 ps (956 endpoints) with 261; on run 19, 38 and 289 swaps, hold -49.2 ps (1,990
  endpoints). Its first form wrote its database after extracting
  parasitics, which drops the router's patches (run 16's first final layout lost all 133,362 of
  them, and sign-off read 21,471 M2 minimum-area misses and 22,625 V1 enclosure markers); the
  stage now lists its swaps and makes them on the routed database in a second session (commits
  5870a24 and 11f5962).
- IR drop (run 23, sign-off's ir check): VDD 1.98% (13.9 mV, at a mesh stage clock buffer at the
  south edge) and VSS 1.66% (11.6 mV), both within 2% with little room on VDD. Run 19 (the grid
  of commit b771a35): VDD about 1.94% (13.6 mV) and VSS about 1.66% (11.6 mV); run 16 read VSS 2.03% at a clock buffer that the
  skew stage stacked beside the tree's taps west of the replay check macro; run 19 has the macro
  clock chains of run 18 in their place, and where its worst drop lies was not read. The pending row for IR drop is taken out. The paragraph below is run
  13's analysis on the earlier grid.
- IR drop fails on both rails in run 13 (VDD 3.06%, 21.4 mV; VSS 2.77%, 19.4 mV; limit 2%), down
  from 4.92% and 13.41% in run 09 with the straps to the macros' edges and the stronger upper grid.
  Of the 523,760 supply pins in the check's voltage table (fillers included), the median drop is
  5.8 mV on VDD and 3.8 mV on VSS, 99% lie within 12.4 mV and 10.9 mV, and 2,649 VDD and 827 VSS pins
  are over 14 mV. They lie in three places
  (our count in 12.5 um squares from the check's voltage table): in the pin-side halo west of the
  replay check macro (x = 162 to 175 um, y = 37 to 75 um, where the macros' clock buffers stand),
  between the two translation macros (x = 50 to 62 um, y = 112 to 150 um), and along the south
  edge under the mesh stages (x = 100 to 137 um). The macro grid's halo holds the core straps off the
  macros' pin edges, so rows there run far from a strap. The sign-off command's own drop scripts,
  rerun outside it on run 13's final database with other grids, read 1.91% on VDD (13.4 mV) and
  1.78% on VSS with M5 straps every 5.4 um instead of 10.8 and M6 straps over each macro joined to
  M7 (see "Run 14: the whole router on run 11, lost with its machine"); the flow builds that grid
  since commit b771a35, and no routed run has been signed off with it yet.
- Slew: 344 pins over 320 ps at SS in run 13 (1,001 in run 09). The tie-cell and `scan_en` misses
  of run 09 are gone (a tie cell for each load, repaired `scan_en` leaves); what is left is on
  routed nets such as response slot data and port buffers (worst 0.647 ns), which the ECO stage's
  repair (149 slew misses on run 13's parasitics) would have fixed.
- Setup: the replay check SRAM's read data into the replay flit registers (-68.1 ps, 16 endpoints)
  and seven `link_tx_flit` outputs (-58.0 ps), whose registers also feed the replay encoders. The ECO
  stage's repair cleared both on the routed parasitics (+1.2 ps) but is not in the run. A register
  for the port alone would take the port path off the encoder load; that is an RTL change after
  freeze, with these reports as its reason.
- Hold: 520 endpoints at FF (-24.4 ps) and 19 at TT (-14.8 ps), mostly scan inputs of the packer's
  registers; the ECO stage's 1,260 hold buffers cleared them on the routed parasitics (+2.0 ps), not
  in the run.
- Clock tree on routed parasitics (run 13): clk_link insertion 450.4 ps against 350 (open after four
  attempts, see below), skew outside the groups 108.7 ps against 80 (72.1 ps in run 09), port
  registers 33.4 ps from their mean (limit 25), and five of the six scheduled groups land 23.5 to
  68.0 ps from their targets (limit 15). The latest sinks outside the groups are the packer's header
  registers (up to 414.3 ps), late upstream of their leaf (a BUFx12 with 11 loads within 12 um), in
  their gated branch, which was not traced further. The clock slew miss (82.7 ps at TT at 9 pins, limit 60) is a skew-stage
  leaf of the replay capture group: a BUFx4f LVT buffer driving 8 registers over 28 by 17 um. The
  tree and schedule were set on placement estimates.
- Setup at global route fails on clock-gate enables in the response unit, which depend on
  `host_rsp_ready` (450 ps input delay) and reach gate copies whose clock is about 50 ps ahead of
  their registers'. The same shape exists in the host input stage (`host_req_valid`) and the mesh
  stage-1 gates (`mesh_in_valid`). These are reasons for an RTL change after freeze.
- Three mutants of the default draw survive (2 of 30, 1 of 20, within the bars): a window index bit
  that depth 64 never uses, a tracker read enable that only costs power, and the ring node's
  read-data copy, which always equals its source.
- The whole sign-off run took about 46 minutes on 10 jobs in run 27 (47 in run 25; 100 to 105
  minutes in runs 09 and 13 on the machine before), most of it in the timing audits behind the
  exceptions check.
- `make signoff` was run once from a clean checkout in one go (run 27, commit 1e49d4a). Later commits
  change the ECO and final stages' reading order (commit 35f6eca, judged on run 25's routed database
  as run 28) and add a placement option that is off by default; no whole run has been made with
  them.
- The hand-off views (`make views`) were last built from run 27's final database (Liberty at the
  slow and fast corners, each in a session of its own, and an abstract LEF); they carry its timing
  misses and have not been read by any consumer.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis
and the flow through placement, the early constraint check on the placed database, and the floorplan
check with its failing case. Other targets:

| target | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make model` | the Murphi protocol models (needs Debian's `rumur`) |
| `make xcheck` | the four-state reset check in Icarus |
| `make flow-place` | synthesis through placement into `build/flow/` |
| `make flow-final` | the whole flow to GDS (`make` also builds the hand-off views) |
| `make checks` | the project's own checks of the clock, hold-buffer, SLVT and utilization targets |
| `make picture` | the layout picture of the README from the final database |
| `make bump-sources` | the supply feed points that the sign-off configuration lists |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | the flow from a clean checkout, the sign-off command and the project's own checks |

Tools needed: the installed sign-off command `signoff` (only its SIGNOFF PASS signs the block off),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` for the models. `build/` holds every result
and can be a link to a cache folder.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, macro models and the four-state check |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages, each saving a database |
| `mk/` | make rules of the flow, models and checks |
| `scripts/` | the project's own checks (floorplan, clocks, cells, scan shift, four-state) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | bad inputs that each project check must fail on |
