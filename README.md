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

The picture is the globally routed design of run 07 (commit 6ee74a1), one colour for each unit:
host input (orange), translation (red), window (pink), issue (yellow), tracker (violet), response
(green), transmit and replay (light blue), receive (dark blue), mesh stages (grey, at the ends of the
corridor), ring (black), SRAM macros (dark grey). `make picture` draws it from the final database.

**Status: not signed off.** RTL freeze is declared (see the plan's "RTL freeze"), and the outline is
fixed at 249.48 x 166.32 um. Run 07 took the frozen RTL through the clock trees, the skew schedule,
repair and global route with no overflow. Its detailed route was stopped at 80% of the first pass
with 28,950 markers, because the global route had used every layer at full track count; the
global-route stage now reduces the layers' capacity (run 08), which moved wires up to M5 to M7 and
cost setup (-49.3 ps after the stage's repair, against -7.2 ps in run 07). Run 08's detailed route
halved the markers of run 07 at the same point, but was still in its first pass at 60% of the die
when these figures were written. No routed database, GDS or whole sign-off run exists yet, so the
routed, power, IR, DRC and LVS checks have no figure. What is open is listed under "Open items" below and in
`signoff/pending`.

## Targets and results

Figures name their run (see `runs/`). Unless a row says otherwise, timing is at SS for setup and FF
for hold, from the flow's own reports with global-route parasitics, and clock figures are from
`make checks` on the global-route database of run 07 (placement parasitics).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| requests accepted per 1000 cycles, workload and reads alone | at least 1000 | 1000 and 1000 | bench, commit ea9a51d |
| request to header flit without contention | at most 7 cycles | 7 | bench latency run, commit ea9a51d |
| bench runs, coverage | all pass, 90% lines and branches | 11 of 11; 99.7% lines, 99.3% branches | sign-off function checks, commit ea9a51d |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | same run |
| instances | about 48,000 | 51,098 at synthesis, 71,194 after repair | run 07 |
| write-window depth | 64 to 128 | 64 | run 01 |
| utilization after the scan swap | 48% | 48.26% (core 236.52 x 157.68 um, die 249.48 x 166.32 um) | run 07 |
| scan chains | 32: 28 / 3 / 1 | 32: 28 / 3 / 1, 17,035 flops; shift simulation passes on the global-route netlist | run 07 |
| clk_link setup at SS | no negative slack | -7.2 ps, TNS -95.8 ps, 30 endpoints (global route, full layer capacity); -49.3 ps, TNS -2,131.5 ps, 95 endpoints with reduced capacity | runs 07 and 08 |
| clk_link hold at FF | no negative slack | -8.0 ps, TNS -184.0 ps, 126 endpoints; -25.1 ps, TNS -607.2 ps, 232 endpoints with reduced capacity | runs 07 and 08 |
| clk_mesh setup and hold | no negative slack | 0 ps and -0.3 ps (3 endpoints); 0 and 0 with reduced capacity | runs 07 and 08 |
| global route overflow | 0 | 0 | runs 07 and 08 |
| clk_link insertion, offsets included | at most 350 ps | **396.8 ps** (balanced tree 311.6 to 373.0 ps, mean 348.1 ps) | run 07 |
| clk_link skew outside the scheduled groups | at most 80 ps | 61.3 ps | run 07 |
| clk_link port registers | within 25 ps of their mean | 20.9 ps | run 07 |
| scheduled offsets | within 120 ps, each within 15 ps of schedule | five groups within 15 ps; **loop registers 19.4 ps away** | run 07 |
| clk_mesh insertion and skew | at most 350 ps and 80 ps | 262.7 ps and 18.6 ps; port registers 14.1 ps from their mean (limit 20) | run 07 |
| hold buffers at FF | under 8% of cell area | 4.70% | run 07 |
| SLVT share | at most 28% of cells | 5.94% | run 07 |
| logic checks of the sign-off command (size, structure, equivalence, RTL match, crossings, gate-level bench) | pass | all pass on the global-route netlist | run 07 |
| setup and hold after routing, func and shift at SS, TT and FF | no negative slack | not run | |
| static IR drop per rail | within 2% | not run | |
| DRC, LVS | clean | not run | |

The clock trees are built from SLVT buffers with a wide buffer at each clock pin, and every clock gate
with more than 20 sinks is split into copies at the leaves. The balanced clk_link tree still has a
mean of 342 ps on a 237 by 158 um core, so the late groups of the schedule take the insertion delay to
397 ps. Four attempts have been made: gate copies (run 05, 511 to 412 ps mean), SLVT buffers (357 ps),
a buffer at each clock pin with copies of 20 (342.5 ps), and two further tree settings in run 07
(copies of 12: 345.1 ps; clusters of 30 sinks within 60 um: 341.9 ps). The depth of the tree over
the core sets the latency, and the target stays open with its best figure.

## Open items

- Detailed routing, fill, GDS and the whole `signoff run signoff/frq.toml`: run 07's detailed route
  was stopped (above), and run 08 redoes global and detailed route with reduced layer capacity.
- Run 08's global route lost setup to longer wires: the `link_tx_flit` output registers behind the
  512-bit select on `replay_valid` (-49.3 ps), and hold on one scan input whose register hangs on a
  leaf of the register tree 47 ps behind its neighbours at FF (-25.1 ps).
- clk_link insertion, 396.8 ps against 350 (above): open after four attempts.
- The loop registers land 19.4 ps from their +20 ps target, because some of them are already later
  than the target on the balanced tree and the skew stage only adds delay.
- Setup at global route fails on clock-gate enables in the response unit, which depend on
  `host_rsp_ready` (450 ps input delay) and reach gate copies whose clock is about 50 ps ahead of
  their registers'. The same shape exists in the host input stage (`host_req_valid`) and the mesh
  stage-1 gates (`mesh_in_valid`). These are the first reasons for an RTL change after freeze.
- An ECO stage on the routed database, for the last setup and hold misses, is not yet part of the flow.
- Three mutants of the default draw survive (2 of 30, 1 of 20, within the bars): a window index bit
  that depth 64 never uses, a tracker read enable that only costs power, and the ring node's
  read-data copy, which always equals its source.
- The hand-off views (`make views`) have not been built.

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
