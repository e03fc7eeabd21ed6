=========================================================
Run 11: stronger grid, closed corridor, SDFHx2 scan flops
=========================================================

Run 11 is the flow of commit d77e926 from run 09's pin placement: the corridor closed again at a
placement density of 0.62, each tie load with its own cell, the ``scan_en`` leaves repaired, the
core straps up to the macros' north and south edges, and the stronger upper grid (M6 at 0.544 um,
M7 every 10.8 um, two M8/M9 pairs every 10.8 um). Run 12 adds the SDFHx2 scan flops of commit
f254366 and was taken through the repair stage; its global route was still running at the end of
the working session. Both were made in scratch build folders with

.. code-block:: text

   make FLOW_BUILD=<scratch>/flow FLOW_THREADS=8 <scratch>/flow/5_1_groute.odb   (run 11)
   make FLOW_BUILD=<scratch>/flow FLOW_THREADS=6 <scratch>/flow/3_place.odb      (run 12)
   make FLOW_BUILD=<scratch>/flow FLOW_THREADS=8 <scratch>/flow/5_1_groute.odb   (run 12, stopped)
   python3 scripts/check_floorplan.py <scratch>/flow/2_1_floorplan.def <scratch>/flow/3_place.def
   signoff run signoff/frq.toml --early <scratch>/flow/3_place.odb -j 2 --out <scratch>/early

Placement
=========

Both placements pass the floorplan check and the early sign-off check (lock, placement,
exceptions, constrained, sdc). SDFHx2 is one site wider than SDFHx1, and in run 12 the placer's
minimum feasible density rises to 0.63 against the target of 0.62; it placed and legalized
without error.

==============================  ==================  ==================  ==================
placement                       run 09              run 11              run 12
==============================  ==================  ==================  ==================
clk_link setup (SS)             -50.4 ps, 12        -48.1 ps, 11        -39.7 ps, 11
scan flops swapped to SDFHx2    0                   0                   15,882
estimated route, M6 capacity    1,069,542           1,017,550           1,017,550
==============================  ==================  ==================  ==================

The wider M6 straps and the denser M7 straps take 5% of each layer's tracks.

Clock tree and repair (run 11)
==============================

The balanced clk_link tree has a mean of 349.2 ps (309.1 to 381.8 ps), 6 ps above run 09's. On
placement parasitics four of the six scheduled groups land within 15 ps; the replay capture group
is 26.2 ps off and the loop registers 19.9 ps. After the repair stage, setup is -3.8 ps at one
endpoint and hold -39.1 ps at 608, with hold buffers at 4.09% of the cell area.

Global route (run 11)
=====================

Global route took 4 min 53 s and 6 extra iterations, as in run 08, with 1,131,031 um of wire
(run 08: 1,129,603 um). The stronger grid costs global route nothing visible:

==========  ==============================  ==============================
layer       usage, run 08                   usage, run 11
==========  ==============================  ==============================
M2          45.41%                          45.25%
M4          43.39%                          43.18%
M6          38.10%                          40.03%
M7           8.36%                           9.45%
overflow    0                               0
==========  ==============================  ==============================

Before the stage's repair, clk_link setup is -145.6 ps (151 endpoints) and hold -59.6 ps (1,243).
After it the stage's repair leaves:

================================  ===============  =============
global-route stage, after repair  run 08 (run 09)  run 11
================================  ===============  =============
clk_link setup (SS)               -49.3 ps, 95     -53.7 ps, 49
clk_link hold (FF)                -25.1 ps, 232    -20.8 ps, 292
cells added by the stage          1,107            1,227
================================  ===============  =============

The worst setup paths are again ``link_tx_flit`` outputs (a BUFx2 repair buffer driving 39.3 fF
with a 325 ps slew into the BUFx2 port buffer), which the ECO stage repairs on extracted parasitics
(see "Run 09: first routed database and whole sign-off run"). Run 11 was not taken into detailed
route: run 12, with the SDFHx2 flops, is the next candidate for a whole route.

Clock tree and repair (run 12)
==============================

With the SDFHx2 flops the balanced clk_link tree has a mean of 336.7 ps and a spread of 55.7 ps
(312.6 to 368.3 ps), against 349.2 ps and 72.8 ps in run 11. On placement parasitics the three
SRAM groups land within 15 ps and the three late groups 15.8 to 24.4 ps off. After the repair
stage:

==============================  ==================  ==================
repair stage                    run 11              run 12
==============================  ==================  ==================
clk_link setup (SS)             -3.8 ps, 1          -2.5 ps, 2
clk_link hold (FF)              -39.1 ps, 608       -2.4 ps, 3
hold buffers                    4.09%               5.02%
standard-cell area              12,071.4 um2        12,408.0 um2
==============================  ==================  ==================

Global route of run 12 took 9 min 48 s and 13 extra iterations, with 1,197,906 um of wire, 6% more
than run 11's, and M2 and M3 at 48.9% and 49.5% of their capacity (run 11: 45.3% and 47.2%).
Before the stage's repair, clk_link setup is -139.1 ps (247 endpoints) and hold -108.7 ps (1,434).
The wider flops leave the placer at a minimum feasible density of 0.63 against its target of 0.62,
which we read as the cause of the longer wires. Its repair was still running when the session
closed. Whether the 7 to 11% gain in the router's first pass outweighs 6% more wire is open; the
next run should weigh the swap against a placement that stays feasible.

Scan flop width: decision
=========================

Run 12's global-route repair was stopped after 33 minutes with clk_link setup held at -71.7 ps
(an SRAM write-data input of a replay slot, ``u_transmit.u_replay.u_slot1.macro/wd_in[100]``), its
total negative slack still falling by about 10 ps a step. Run 11's repair of the same stage had
ended at -53.7 ps in under half that time, with 6% less wire and half the global-route iterations.
The router's 7 to 11% gain for SDFHx2 was measured on run 10's global route with the flops swapped
in place, not on a placement made with them. The flow therefore keeps SDFHx1 (``flow/place.tcl`` as
of run 11), and run 11's global route is the database taken into detailed route (run 13).
