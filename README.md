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

**Status: not signed off.** The last whole run is run 27: `make signoff FLOW_THREADS=10
SIGNOFF_THREADS=10` in a clean clone of commit 1e49d4a with an empty build folder, RTL to GDS and
the whole sign-off command in 4 h 33 min. The sign-off command said **SIGNOFF FAIL** (24 checks
pass; slack and record failed, clocks and electrical open). Routing, DRC (85 of 425 windows run),
LVS and IR drop pass, and setup inside the block is met at every corner. The RTL is frozen and the
outline is fixed at 249.48 x 166.32 um (41,494 um2).

Since run 27 the east half is redrawn (runs 30 to 34, judged at global route, no routed run yet):
the tracker macros moved to the north half, `link_tx` to the east edge's lower half with its flit
registers beside their pins, and a row strip east of the replay band. The scan chains are ordered
again by clock tree after the skew schedule, and the ECO and a new clock ECO stage read their
constraints after the extracted wires. See "Runs 30 to 34: east half redrawn, judged at global
route" for the figures and for what is still open there.

## Targets and results

Figures name their run (see `runs/`). Timing is at SS for setup and FF for hold. Run 27 figures
are from the whole `signoff run` of `make signoff` at commit 1e49d4a (the router's whole run and
the flavour-swap ECO) and from `make checks` on its final database with the extracted SPEF, unless
a row says otherwise; TNS is the sum that the command's slack items give.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| requests accepted per 1000 cycles, workload (read, read, write at 160 cycles between `link_tx` and `link_rx`) and reads alone (249 cycles) | at least 1000 | 1000 and 1000 | bench, commit ea9a51d |
| request to header flit without contention | at most 7 cycles | 7 | bench latency run, commit ea9a51d |
| bench runs, coverage | all pass, 90% lines and branches | all pass; 100% lines, 99.6% branches | sign-off function checks, commit fc8b94f |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 (survivors below) | sign-off function checks, commit fc8b94f |
| instances | about 48,000 | 51,089 at synthesis, 79,696 after routing (cells of the final database, fillers aside) | run 27 (run 25: 75,944) |
| write-window depth | 64 to 128 | 64; the hazards run also passes at 128 (`make bench-depth`) | run 01; commit fc8b94f |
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

## Open items

Each miss stands in `signoff/pending` with its figure. From run 27:

- `link_tx_flit` output setup, -158.5 ps at SS (6 outputs), and 203 pins over the slew limit at
  SS: the ports lay behind the replay band. Runs 30 to 34 move them; not yet routed.
- Hold at FF, -14.3 ps at 74 endpoints (func) and -18.2 ps at 76 (shift): `mesh_in_data` and scan
  inputs. Since then the global-route stage keeps 20 ps of hold margin on those inputs and times
  `scan_in` as shift mode does.
- clk_link insertion 452.9 ps (limit 350), skew outside the groups 104.2 ps (80), port registers
  40.7 ps (25), all six scheduled groups 19.4 to 49.1 ps off their targets (15), clock slew 93.5 ps
  at TT (60). The schedule's late offsets (+20 and +40 ps) sit on a balanced latency of about
  380 ps, so insertion cannot meet 350 ps until the balanced tree is about 310 ps.
- Hold buffers 8.08% of cell area (limit under 8%); the chains ordered by clock tree took the
  repair stage's hold buffers from 6,794 to 4,554 to 4,590 (runs 27, 32, 33).

Mutants that sign-off's draw leaves alive (commit fc8b94f): `u_issue.issue_window[6]` and the
`ready` term of the window's chosen entry, each stuck, change nothing at the default depth of 64
and fail `make bench-depth` at 128, which sign-off's bench cannot build. Two have no test: the
tracker's bank 0 read enable stuck at 1 adds reads whose data no register takes, since the bank's
output is used only in the cycle after a read of that bank, and `ack_taken` stuck at 1 at the ring
node's response data reloads the link side's read data, which cannot change before the response
has left. Both are equivalent by that reasoning, not by a proof: sign-off's proof did not decide
them.

The history of earlier runs and findings is in `runs/index.rst`.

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
| `make bench-depth` | the bench's hazards run at a window depth of 128, which sign-off's bench cannot build |
| `make flow-place` | synthesis through placement into `build/flow/` |
| `make flow-final` | the whole flow to GDS (`make` also builds the hand-off views) |
| `make checks` | the project's own checks of the clock, hold-buffer, SLVT and utilization targets |
| `make picture` | the layout picture of the README from the final database |
| `make bump-sources` | the supply feed points that the sign-off configuration lists |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views/` |
| `make views-read` | the views read back: the abstract placed by OpenROAD, the netlist timed by OpenSTA in both modes, each Liberty model against the flat netlist |
| `make doc/skew_schedule.rst RUN_NAME='run N'` | the skew schedule table from `make checks` |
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
