=====================================================================
Runs 38 and 39: resistance-aware global route, make signoff
=====================================================================

Run 35's hold misses (-103.8 ps at FF) came from clock trunk nets south of the replay band that
global route had routed two to four and a half times their length ("Run 35: the redrawn east half
and the two RTL repairs, make signoff"). Run 38 tried the router's resistance-aware option on run
35's repair-stage database, and run 39 is the whole flow from a clean checkout with that option and
with the mended scan reorder of commit 17f1baa.

Run 38: one global route with and without the option
=====================================================

``scripts/groute_trial.tcl`` at commit ee00efe read run 35's ``4_3_repair.odb``, set the global-route
stage's layers and capacity adjustments, ran ``pin_access`` and one ``global_route
-congestion_iterations 30``, and read slack, clock latency and skew on global-route parasitics
before any repair (one thread each, side by side):

.. code-block:: text

                                  without the option    -resistance_aware
   extra iterations to 0 overflow         19                    19
   wirelength                        1,207,240 um          1,194,988 um
   global-route runtime                  12:00                 16:06
   clk_link setup at SS, WNS       -165.9 ps (323)       -15.1 ps (29)
   clk_link hold at FF, WNS         -88.4 ps (621)       -46.5 ps (303)
   clk_mesh hold at FF, WNS         -18.8 ps (1)          -4.2 ps (1)
   clk_link latency at SS, rise     295.1 to 487.9 ps     277.2 to 426.7 ps
   clk_link skew at SS, rise          192.9 ps              149.5 ps
   M7 usage                           14.52%                16.30%

With the option the router weighs wire and via resistance when it assigns layers to clock nets and
to the nets with the worst slack, and the upper layers take more of them. The clock figures are the
rising edges of ``report_clock_latency``. Commit 9c1cb3a put the option on every global route of the
global-route stage (``flow/groute.tcl``).

Run 39: make signoff
====================

A clean clone of commit ee00efe, with ``build/`` a link to an empty folder, started

.. code-block:: text

   make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12

at 05:35. Once run 38 had shown its figures, the run was stopped in its global-route stage at
06:30, the clone was fast-forwarded to commit 9c1cb3a (the option), and the same command
started again a few minutes later; make redid the global-route stage and every stage after it, and kept the
stages before it, whose inputs had not changed.

Stages
------

=======================================  ============  =========================================
stage                                    ended         figures
=======================================  ============  =========================================
synthesis                                05:37         50,847 cells, 16,578 um2
floorplan, macros, pins, corridor, grid  05:37
placement                                05:45
clock tree, skew schedule, repair        06:00         clk_link balanced mean 380.0 ps, spread
                                                       80.4 ps; 32 scan chains, 17,035 flops;
                                                       setup and hold met; 4,274 hold buffers
                                                       (2.61% of cell area)
global route and its repair              07:18         first route: setup -14.1 ps (24), hold
                                                       -47.5 ps (294); two repair rounds, 1,093
                                                       hold buffers and 71 swaps; final route:
                                                       no overflow after 17 extra iterations,
                                                       setup -40.9 ps (181), hold -11.9 ps (63)
                                                       (run 35: -54.7 ps and -95.8 ps)
detailed route                           09:33         12 passes: 23,803, 3,748, 2,607, 119, 24,
                                                       7, 6, 6, 3, 2, 2, 0; 2 h 14 min, peak
                                                       35.6 GB (run 35: 18 passes, 2 h 30 min)
ECO, scan repair, clock ECO, final       09:52         542 setup and 6 hold swaps: setup -65.8
                                                       ps (205) to -11.0 ps (11), hold -2.7 ps
                                                       (14) to met, on the flow's extraction;
                                                       scan repair: 0 of 32 paths; clock ECO:
                                                       89 buffer swaps, insertion 421.3 to
                                                       410.1 ps
=======================================  ============  =========================================

The sign-off command's equivalence check, run on the global-route database alone
(``signoff run signoff/frq.toml --only equiv -D stage=5_1_groute``), passed every item and asked
for the pending row of run 35's 16 registers to be removed: the mended reorder leaves the netlist
equal to synthesis.

Clock net lengths
-----------------

``scripts/clock_net_lengths.tcl`` on the two detailed-route databases (``5_2_droute.odb``):

.. code-block:: text

                                   run 35          run 39
   clock nets, routed           50,736.7 um     50,322.5 um   (half-perimeters 38,987 um)
   clknet_4_9__leaf_clk_link       287.4 um        101.4 um
   clknet_leaf_153_clk_link        153.1 um         34.3 um
   clknet_1_0_0_clk_mesh           197.6 um         83.8 um
   worst ratio, nets of 20 um+      4.61            2.00

The trunks south of the replay band now run close to their half-perimeters; the worst ratios left
are short leaf nets of the packer's header entries.

Sign-off
--------

The sign-off command ran from 09:52 to 10:40 (12 cores), then ``make checks``, ``make xcheck`` and
the scan shift simulation:

.. code-block:: text

   PASS  size, structure, placement, design, bench, grid, crossings, coverage, lvs, parasitics,
         corners, macros, mutants, routing, power, drc, exceptions, constrained, sdc, goals
   FAIL  equiv, rtl, gatesim, clocks: only because pending rows of run 35 had nothing left under
         them (16 registers, gate-level bench, clock slew)
   OPEN  electrical   slew/*: 126 pins over at SS (40 TT, 29 FF), worst 0.5389 ns
   FAIL  slack        setup/func/SS -11.0 ps, 11 of 35764 endpoints
                      hold/shift/TT -7.3 ps (5, rst_ring_n), hold/shift/FF -10.0 ps (275, scan_en)
                      func hold met at SS, TT and FF
   FAIL  ir           drop/VDD 2.0141 % (at most 2); drop/VSS 1.3191 %
   FAIL  record       cell_area_um2 12089 (recorded 12869), setup_slack_ns -0.011 (recorded -0.159)
   make checks:  clk_link insertion 410.1 ps (350), skew 82.1 ps (80), loop_registers landing
                 19.2 ps (15) fail; port registers 23.6 ps, clk_mesh 257.7 / 20.4 ps, hold
                 buffers 3.26 %, SLVT 7.21 % pass
   XCHECK PASS
   SCAN PASS 32 chains, 17035 flops, 692 bits a chain, longest chain 564

The pending list was renewed from these lines: the rows under which nothing failed were removed,
and the setup, VDD and record misses got rows of their own.

What is open
------------

The setup miss and the shift-mode hold misses are small and local (clock gate enables; paths from
the ``scan_en`` and ``rst_ring_n`` ports), and the ECO stage on the routed database is where they
belong; no ECO ran after the sign-off, since an incremental route costs a whole router pass (runs
20, 36 and 37) and a sign-off run 48 minutes. Clock insertion improved from 583.2 ps to 410.1 ps
but stays over 350.
