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

The picture is the final database of run 35 (`make signoff` from a clean checkout), one colour
for each unit: host input (orange), translation (red), window (pink), issue (yellow), tracker
(violet), response (green), transmit and replay (light blue), receive (dark blue), mesh stages (grey,
at the ends of the corridor), ring (black), SRAM macros (dark grey); light grey cells are clock,
repair and hold buffers, which belong to no unit. `make picture` draws it from the final database.

**Status: not signed off.** The last whole run is run 35: `make signoff FLOW_THREADS=12
SIGNOFF_THREADS=12` in a clean clone of commit 9e0ece2 with an empty build folder. It carries the
redrawn east half (trackers in the north half, `link_tx` on the east edge's lower half beside its
flit registers) and the two RTL repairs of that commit (the write window at a depth of 128, and
empty header flits in the receive buffer). Its route is clean after 18 router passes, and setup is
met at every corner, the `link_tx_flit` outputs included. Its sign-off run found the final netlist
different from synthesis at 16 registers and was stopped: the skew stage's scan reorder had
joined 8 of the 32 `scan_out` ports at buffers that also drove logic. The reorder
is now mended (commit 17f1baa), and the stage `flow/scan_repair.tcl` puts those nets back on run
35's routed database (a trial written without routing passed the sign-off command's equivalence
check). Run 37 took run 35's ECO database
through it, and its router's pass over the 24 changed nets ran at the pace of a whole route and
left 4,228 markers after two passes; it was stopped, so no figure below is from it. The RTL is frozen and the outline is fixed at
249.48 x 166.32 um (41,494 um2).

## Targets and results

Figures name their run (see `runs/`). Timing is at SS for setup and FF for hold. Run 35 figures
come from its flow and from the checks that its sign-off run printed before it was stopped, on a
final netlist that differs from synthesis at 16 registers (see the status above); the project's
own clock checks (`make checks`) and the sign-off checks that had not printed were not run on it,
and those rows keep run 27's figures. TNS is the sum that the command's slack items give.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| requests accepted per 1000 cycles, workload (read, read, write at 160 cycles between `link_tx` and `link_rx`) and reads alone (249 cycles) | at least 1000 | 1000 and 1000 | bench, commit ea9a51d |
| request to header flit without contention | at most 7 cycles | 7 | bench latency run, commit ea9a51d |
| bench runs, coverage | all pass, 90% lines and branches | all pass; 100% lines, 99.6% branches | sign-off function checks, commit fc8b94f |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 (survivors below) | sign-off function checks, commit fc8b94f |
| instances | about 48,000 | 50,847 at synthesis, 70,285 after routing (cells of the ECO stage's database, before fill) | run 35 (run 27: 51,089 and 79,696) |
| write-window depth | 64 to 128 | 64; the hazards run also passes at 128 (`make bench-depth`) | run 01; commit fc8b94f |
| utilization after the scan swap | 48% | 48.26% (core 236.52 x 157.68 um, die 249.48 x 166.32 um) | run 07 |
| scan chains | 32: 28 / 3 / 1 | 32: 28 / 3 / 1, 17,035 flops; shift simulation passes on the final netlist | run 27; not run on run 35 |
| logic checks (size, structure, equivalence, RTL match, crossings, gate-level bench) | pass | **equivalence, RTL match and the gate-level bench fail** on the final netlist (16 registers, the scan reorder's fault); size, structure and crossings pass | run 35 (run 27: all pass) |
| clk_link setup, func | no negative slack | met at SS, TT and FF, the `link_tx_flit` outputs included | run 35 (run 27: outputs -158.5 ps at SS) |
| clk_link hold, func | no negative slack | **-103.8 ps** at FF (649 endpoints, TNS -29.96 ns), **-84.2 ps** at TT (399), **-58.8 ps** at SS (134): issue data registers into the packer, whose clock trunk global route detoured | run 35 (run 27: -14.3 ps at FF at 74) |
| shift mode | no negative slack | hold **-103.8 ps** at FF (1,314 endpoints, TNS -37.21 ns), **-84.2 ps** at TT (538), **-58.8 ps** at SS (142); setup met | run 35 (run 27: -18.2 ps at FF at 76) |
| clk_mesh setup and hold | no negative slack | setup met; hold -13.0 ps at FF at 30 endpoints on the flow's own extraction after the ECO | run 35 (flow) |
| slew | Liberty's and the SDC's 320 ps | **131 pins over at SS** (23 at TT, 11 at FF), worst 0.510 ns at `link_tx_flit[18]`'s register input | run 35 (run 27: 203 at SS) |
| clk_link insertion, offsets included | at most 350 ps | **583.2 ps** on extracted wires (412 ps at the skew stage on estimates) | run 35, the clock ECO stage's figure (run 27, `make checks`: 452.9 ps) |
| clk_link skew outside the scheduled groups | at most 80 ps | **189.1 ps** on extracted wires (80.4 ps at the skew stage) | run 35, the clock ECO stage's figure (run 27: 104.2 ps) |
| clk_link port registers | within 25 ps of their mean | **27.1 ps** after the clock ECO (31.7 ps before) | run 35, the clock ECO stage's figure (run 27: 40.7 ps) |
| scheduled offsets | within 120 ps, each within 15 ps of schedule | **replay_capture 159.6 ps, loop_registers 57.9, tracker_sram 22.5 and translation_capture 20.2 ps from their targets**; translation_sram 0.1 and replay_sram 9.9 | run 35, the clock ECO stage's figure (run 27: all six 19.4 to 49.1 ps off) |
| clk_mesh insertion and skew | at most 350 ps and 80 ps | 269.9 ps and 26.6 ps; port registers 18.7 ps from their mean (limit 20) | run 27; not measured on run 35 |
| hold buffers at FF | under 8% of cell area | **8.08%** (15,100 cells, 1,039.7 um2) | run 27; not measured on run 35 (its repair stage: 4,274 cells, 2.61%) |
| SLVT share | at most 28% of cells | 6.76% (4,752 of 70,285 cells) | run 35, the ECO stage's figure (run 27: 5.93%) |
| global route overflow | 0 | 0, after 22 extra iterations | run 35 |
| clock slew | at most 60 ps | **93.5 ps** at TT at 13 of 17,035 clock pins | run 27; not run on run 35 |
| detailed route, router's checker | no marker | no marker after 18 passes; sign-off's routing check passes | run 35 (run 27: 14 passes) |
| DRC | clean | no marker on the 85 of 425 windows that the deck ran (outside the 16 rules that stock blocks break too); the other windows were not checked | run 35 |
| LVS | clean | pass: no short, open or port error (the command traces the GDS's metal to the cells' pins; ASAP7 has no LVS deck) | run 35 |
| static IR drop per rail | within 2% | VDD 1.97% (13.8 mV), VSS 1.66% (11.6 mV) | run 27; on run 35 the check could not run, since its workload fails on the faulty netlist |
| power | figure only | 128.01 mW (the sign-off command's figure, workload at TT) | run 27; not measured on run 35 |

## Open items

Each miss stands in `signoff/pending` with its figure. From run 35:

- Run 35's final netlist differs from synthesis at 16 registers. The scan reorder is mended at
  commit 17f1baa (the skew stage of that commit on run 35's clock-tree database passes the
  equivalence check and the scan shift simulation), but no whole run has used it yet. For run
  35's own database, `flow/scan_repair.tcl` puts the nets back; its route did not converge in
  run 37, and on a database built with the mended reorder it finds nothing to do.
- Hold at every corner, -103.8 ps at FF. The capture clock of the packer's data registers
  arrives up to 153 ps after the launch clock at FF, because a few clock trunk nets south of the
  replay band were routed two to four and a half times their length (global route needed 22
  extra iterations to remove overflow on this floorplan). The skew and repair stages work on
  estimates and cannot see it, and the ECO's flavour swaps do not reach 100 ps. The ECO's hold
  chains (1,289 buffers) cost a whole router pass on the routed database (run 36, stopped). The
  next whole run needs the clock trunks routed ahead of the signal nets.
- The same detours give 583.2 ps of clk_link insertion (limit 350), 189.1 ps of skew (80), port
  registers 27.1 ps from their mean (25) and four scheduled groups off their targets.
- 131 pins over the slew limit at SS (23 at TT, 11 at FF), on `link_tx_flit` register inputs and
  wire buffers near the transmit side.
- From run 27, not measured since: hold buffers 8.08% of cell area (limit under 8%) and clock slew
  93.5 ps at TT (60).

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
