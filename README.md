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

The picture is the final database of run 25 (the whole router, flavour-swap ECO), one colour
for each unit: host input (orange), translation (red), window (pink), issue (yellow), tracker
(violet), response (green), transmit and replay (light blue), receive (dark blue), mesh stages (grey,
at the ends of the corridor), ring (black), SRAM macros (dark grey); light grey cells are clock,
repair and hold buffers, which belong to no unit. `make picture` draws it from the final database.

**Status: not signed off.** RTL freeze is declared (see the plan's "RTL freeze"), and the outline is
fixed at 249.48 x 166.32 um (41,494 um2). Run 25 took run 23's global route (the flow of commit
1f44c49, built by `make` in stages from an empty build folder) through the router's default 64
passes (2 h 23 min on 10 threads, one router marker left), the ECO, fill and GDS, and ran the whole
sign-off command on it with `--record`: **SIGNOFF FAIL**, 22 checks pass. Routing, DRC (on the 85
of 425 windows that the deck ran) and LVS find nothing, and they, the record and one clocks item
failed only on pending rows that no longer had a miss under them; those rows are taken out (a
run of those four checks then passed on the same database), and the record was renewed in this run. Open are timing and slew: setup -171.7 ps at SS at one
endpoint on the replay check SRAM's read into the replay flit registers, output setup -78.0 ps at
6 `link_tx_flit` ports, hold -16.6 ps at FF at 113 endpoints (scan inputs behind the replay
capture group), 217 pins over the slew limit at SS, and clock slew 132.9 ps at TT at 22 pins; the
project's clock checks still miss insertion, skew outside the groups, port registers and five
group landings (see "Run 25: run 23's global route through the whole router and sign-off"). The
figures below come from run 25 unless a row says otherwise. Run 26 placed the transmit flit
registers under the replay macros by script (`FLOW_TRANSMIT_PLACE=1`): setup met at placement,
but the first global route overflowed beside the tracker macros, so the default stays the free
placement (see "Run 26: transmit flit registers placed under the replay macros").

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

Against run 09, the first routed run, router markers fell from 22,944 to 1 (run 25), LVS shorts from
1,669 to none (run 25), slew misses from 1,001 to 217 pins at SS (run 25), and IR drop from 4.92% and
13.41% to 1.98% and 1.66% (run 25).

## Targets and results

Figures name their run (see `runs/`). Timing is at SS for setup and FF for hold. Run 25 figures
are from the whole `signoff run` on its routed design (the router's 64 passes and the flavour-swap
ECO) and from `make checks` on its final database with the extracted SPEF, unless a row says
otherwise; TNS is the sum that the command's slack items give. Run 23 had one router pass and
run 13 two.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| requests accepted per 1000 cycles, workload and reads alone | at least 1000 | 1000 and 1000 | bench, commit ea9a51d |
| request to header flit without contention | at most 7 cycles | 7 | bench latency run, commit ea9a51d |
| bench runs, coverage | all pass, 90% lines and branches | all pass; 99.7% lines, 99.3% branches | sign-off function checks, commit ea9a51d; bench and coverage pass again in runs 09, 23 and 25 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | commit ea9a51d; mutants pass again in runs 09, 23 and 25 (28 of 30, 19 of 20) |
| instances | about 48,000 | 51,089 at synthesis, 75,944 after routing (cells of the final database, fillers aside) | run 25 (run 13: 71,499) |
| write-window depth | 64 to 128 | 64 | run 01 |
| utilization after the scan swap | 48% | 48.26% (core 236.52 x 157.68 um, die 249.48 x 166.32 um) | run 07 |
| scan chains | 32: 28 / 3 / 1 | 32: 28 / 3 / 1, 17,035 flops; shift simulation passes on the final netlist | runs 13, 16, 19, 23, 24 and 25 |
| logic checks (size, structure, equivalence, RTL match, crossings, gate-level bench) | pass | all pass on the final netlist | runs 13, 23 and 25 |
| clk_link setup, func | no negative slack | **-171.7 ps** at SS (1 endpoint: the replay check SRAM's read through SEC-DED into `replay_flit[478]`), **-24.4 ps** at TT (1); output setup **-78.0 ps** at SS (6 `link_tx_flit` outputs, TNS -210.4 ps); FF met | run 25 (run 23: -167.8 ps; run 13: -68.1 ps) |
| clk_link hold, func | no negative slack | **-16.6 ps** at FF (113 endpoints, TNS -206.7 ps); TT and SS met | run 25 (run 23: -24.2 ps at 215; run 13: -24.4 ps at 520) |
| shift mode | no negative slack | hold **-16.6 ps** at FF (114 endpoints, TNS -211.3 ps), met at TT and SS; setup met at SS, TT and FF | run 25 |
| clk_mesh setup and hold | no negative slack | met | run 25 |
| slew | Liberty's and the SDC's 320 ps | **217 pins over at SS** (79 at TT, 60 at FF), worst 0.776 ns at an output buffer; 0.741 ns at TT at a wire buffer moved out of a replay channel | run 25 (run 23: 230; run 13: 344 at SS) |
| clk_link insertion, offsets included | at most 350 ps | **451.0 ps** (run 24: 453.7 ps, run 13: 450.4 ps) | run 25 |
| clk_link skew outside the scheduled groups | at most 80 ps | **90.6 ps**, 317.2 to 407.9 ps (run 24: 89.9 ps, run 19: 121.2 ps) | run 25 |
| clk_link port registers | within 25 ps of their mean | **50.3 ps** (run 24: 49.7 ps); sign-off's port skew at SS passes (run 23: 52.3 ps against 50) | run 25 |
| scheduled offsets | within 120 ps, each within 15 ps of schedule | all within 120 ps; translation_sram 15.0 ps from its target, **tracker_sram 16.5 ps, replay_sram 41.6 ps, the late groups 20.4 to 62.9 ps** | run 25 |
| clk_mesh insertion and skew | at most 350 ps and 80 ps | 278.5 ps and 33.6 ps; port registers **22.6 ps** from their mean (limit 20) | run 25 |
| hold buffers at FF | under 8% of cell area | 6.76% (11,914 cells, 847.1 um2) | runs 23, 24 and 25 |
| SLVT share | at most 28% of cells | 6.21% | run 25 |
| global route overflow | 0 | 0 | run 23 |
| clock slew | at most 60 ps | **132.9 ps** at TT at 22 of 17,035 clock pins | run 25 (run 23: 137.9 ps at 19) |
| detailed route, router's checker | no marker | **1 marker** after 64 passes (M5 spacing between `clk_link` and `clk_mesh` at their ports on the south edge); sign-off's routing check passes | run 25 (run 24, two passes: 2,432) |
| DRC | clean | no marker on the 85 of 425 windows that the deck ran (outside the 15 rules that stock blocks break too); the other windows were not checked | run 25 (run 24, two passes: 8 rules, 123 markers) |
| LVS | clean | pass: no short, open or port error (the command traces the GDS's metal to the cells' pins; ASAP7 has no LVS deck) | run 25 (run 24: 86 shorts) |
| static IR drop per rail | within 2% | VDD 1.98% (13.9 mV), VSS 1.66% (11.6 mV) | run 25, sign-off's ir check |
| power | figure only | 126.18 mW (the sign-off command's figure) | run 25 |

The clock trees are built from SLVT buffers with a wide buffer at each clock pin, and every clock gate
with more than 20 sinks is split into copies at the leaves. The balanced clk_link tree still has a
mean of 342 ps on a 237 by 158 um core, so the late groups of the schedule take the insertion delay to
397 ps on placement parasitics (run 07), 404.6 ps on the routed SPEF of run 09 and 450.4 ps on that
of run 13. Four attempts have been made: gate copies (run 05, 511 to 412 ps mean), SLVT buffers (357 ps),
a buffer at each clock pin with copies of 20 (342.5 ps), and two further tree settings in run 07
(copies of 12: 345.1 ps; clusters of 30 sinks within 60 um: 341.9 ps). The depth of the tree over
the core sets the latency, and the target stays open with its best figure.

## Open items

- Setup (run 25, whole sign-off): -171.7 ps at SS and -24.4 ps at TT at one endpoint, the replay
  check SRAM's read through SEC-DED into `replay_flit[478]`, and -78.0 ps at 6 `link_tx_flit`
  outputs. The placer puts the 512 replay flit registers at a median of x = 100.9, y = 76.4 um,
  west of the corridor, 150 um from their ports at the east edge and 50 to 130 um from the replay
  macros; global route's repair puts wire buffers into the replay channels, which hold no rows,
  legalization moves them up to 54 um out, and a net across the macro block then carries 71 fF
  (349.2 ps). Run 26 tried two ways of keeping the flit registers under the replay macros:
  placement regions (the placer counted the corridor's blockage against each region, and with the
  corridor as a region the placed wire length doubled) and registers fixed by script through
  global placement (`FLOW_TRANSMIT_PLACE=1`), which met setup at placement but overflowed the
  first global route beside the tracker macros, where the payload from the packer crosses to the
  east. Placing the registers where that crossing runs north of the tracker macros, or moving
  those macros, has not been tried.
- Run time: on run 25's machine synthesis to the repair stage takes 18 minutes, global route 38
  (8 threads), the router 2 h 23 min for its 64 passes on 10 threads (32, 51, 27 and 14 minutes
  for the first four passes, 17 for the rest together; peak 34.3 GB), and the whole sign-off
  command 47 minutes on 10 jobs. A whole run from an empty folder therefore fits a working session
  on this machine, but one has not been run with `make signoff` in one go (see below). The first
  pass's markers gather at the die's south edge under the mesh corridor and under the replay check
  macro, and name the scan-enable leaves more than any other nets; neither has been acted on.
- Hold (run 25, whole sign-off): -16.6 ps at FF at 113 endpoints in func mode and 114 in shift
  mode, met at TT and SS (run 23, one router pass: -24.2 ps at 215); the worst is the scan input of a late-clocked replay flit
  register behind a `link_tx_flit` register, where the scan stitch crosses a scheduled group. Run 19 (flow's own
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

- Detailed route (run 25): the router's 64 passes leave one marker, an M5 spacing between the
  `clk_link` and `clk_mesh` nets at their ports on the south edge (x = 146.86 um), which
  sign-off's routing check does not report; moving one of the two clock ports is a pin placement
  change that has not been made. Runs 13, 16, 19 and 24 had stopped after the second pass (2,432
  to 2,736 markers). A route cannot be resumed cheaply: on a database that holds wires the
  router's first three passes are incremental and each still costs about a full pass, so the
  whole route runs in one session.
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
- The whole sign-off run took 47 minutes on 10 jobs in run 25 (100 to 105 minutes in runs 09 and 13
  on the machine before), most of it in the timing audits of the shift mode at SS.
- `make signoff` with the default router iterations has not been run from a clean checkout in one
  go. Run 25's result was built by `make` in stages: run 23 rebuilt an empty build folder to global
  route (with the global-route stage changed twice between its tries), the router ran the route
  stage's script with the default 64 passes in a folder of its own, and the routed database was
  carried into run 23's folder for `make flow-final views` and the sign-off command.
- The hand-off views (`make views`) were last built from run 25's final database (Liberty at the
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
