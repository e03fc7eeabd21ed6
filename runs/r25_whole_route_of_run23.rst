=====================================================================
Run 25: run 23's global route through the whole router and sign-off
=====================================================================

Run 25 gave run 23's global-route database (``5_1_groute.odb``, the same file, flow of commit
1f44c49) to the router with its default 64 passes, in a folder of its own, on 10 threads, by the
route stage's own command line:

.. code-block:: text

   FLOW_BUILD=<folder>/flow FLOW_DROUTE_ITERATIONS=64 openroad -threads 10 flow/droute.tcl

The routed database was then carried into run 23's build folder as the route, with the route
stage's stamp written for ``FLOW_DROUTE_ITERATIONS=64`` (the default), and the rest ran there:

.. code-block:: text

   make flow-final views FLOW_THREADS=12
   signoff run signoff/frq.toml -j 10 --record
   make checks CHECK_THREADS=3
   make xcheck
   python3 scripts/scan_shift_sim.py build/flow/6_final.v build/flow/reports/scan_chains.txt --out build/scan_shift
   make picture

This is the first route of the frozen RTL that the router finished; every figure below is from
this database. The result is not rebuilt by one ``make signoff`` from an empty folder: the
stages up to global route are run 23's, built by ``make`` in stages.

Detailed route
==============

From the router's own lines (10 threads, peak 34.3 GB, 2 h 23 min in all):

.. code-block:: text

   pass 0:  31 min 56 s   Number of violations = 21562
   pass 1:  50 min 49 s   Number of violations = 2432
   pass 2:  27 min 14 s   Number of violations = 1459
   pass 3:  14 min 06 s   Number of violations = 107
   pass 4:   2 min 28 s   Number of violations = 31
   later passes, about a minute or less each: 10, 5, 4, 3, then 1 in the last 26 passes reported

The first three passes rip up and route everything and cost about a full pass each; from the
fourth on the router works only around its markers. The marker that is left is an M5 spacing
between the ``clk_link`` and ``clk_mesh`` nets at x = 146.86 um, y = 0 to 0.08 um, at the die's
south edge where their ports stand; sign-off's routing check does not find it (below). Runs 13,
16, 19 and 24 had stopped after the second pass, with 2,432 to 2,736 markers.

ECO and final
=============

The ECO stage (flavour swaps only; 196 chain cells listed at 196 endpoints and left out,
``FLOW_ECO_CHAINS=0``) swapped 302 cells for setup and 78 for hold; SLVT cells are 4,714 of 75,944
(6.21%). On the flow's own reports from the extracted SPEF:

==========================  ===================================  ===================================
figure (func, clk_link)     before the ECO                       after the ECO, final database
==========================  ===================================  ===================================
setup, SS                   -328.3 ps (69, TNS -3,276.5 ps)      -171.7 ps (7, TNS -366.1 ps)
hold, FF                    -16.6 ps (92, TNS -293.6 ps)         -16.6 ps (13, TNS -33.5 ps)
==========================  ===================================  ===================================

clk_mesh missed setup by 23.0 ps at one endpoint before the ECO and meets it after; clk_ring meets
both.

Whole sign-off command
======================

.. code-block:: text

   SIGNOFF FAIL frq (not signed off): 22 passed; failed: routing, drc, lvs, clocks, record; open:
   slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC, LVS, record and one clocks item failed only on pending rows that nothing failed
under any more ("remove the row"): sign-off's routing check found no violation, the DRC deck none
on the 85 of 425 windows that it ran (outside the 15 rules that stock blocks break too), and LVS
no short, open or port error (ASAP7 has no LVS deck: the command traces the GDS's metal to the
cells' pins). clk_link's port skew at SS now passes. The record was renewed by ``--record`` in
this run (18 figures written to ``runs/signoff.csv``, not compared). Those rows were taken out of
``signoff/pending``, and a run of those checks on the same database with the new rows and the
renewed record passed all four (``signoff run signoff/frq.toml --only lvs,routing,drc,record -j 6
--out build/signoff-r25check``: lvs 7 of 7, routing 5 of 5, drc 3 of 3, record 2 of 2; the
clocks group was not run again). What is left:

=========================  ===========================  ===========================  ====================
mode, corner               setup                        hold                         run 23 (one pass)
=========================  ===========================  ===========================  ====================
func, SS                   -171.7 ps (1, -171.7 ps);    met                          -167.8 ps (1);
                           outputs -78.0 ps (6,                                      outputs -77.6 (8)
                           -210.4 ps)
func, TT                   -24.4 ps (1, -24.4 ps)       met                          setup -20.3, hold
                                                                                     -3.3
func, FF                   met                          -16.6 ps (113, -206.7 ps)    hold -24.2 (215)
shift, SS and TT           met                          met                          hold -3.3 at TT
shift, FF                  met                          -16.6 ps (114, -211.3 ps)    hold -24.2 (216)
=========================  ===========================  ===========================  ====================

* The setup miss is run 23's path: the replay check macro's ``rd_out[34]`` through the SEC-DED
  decode to ``replay_flit[478]``, with 349.2 ps in one buffer (``wire28785``) at the end of a 70.9
  fF net across the replay macros. The check macro's clock arrives at 375.6 ps and the register's
  at 348.8 ps, against a schedule that clocks the macro early and the replay capture group late.
* The hold misses start at ``link_tx_flit`` registers and end at scan inputs of replay flit
  registers (a scan stitch into the late replay capture group).
* Slew: 217 pins over 320 ps at SS (79 at TT, 60 at FF), worst 0.776 ns at an output buffer.
  Clock slew: 132.9 ps at TT at 22 of 17,035 clock pins against 60.
* IR drop (ir check; worst from its voltage tables): VDD 1.98% (13.9 mV), VSS 1.66% (11.6 mV).
  Power 126.18 mW.
* Wire 1,038,849 um, 845,108 vias, no wire on M1, M8 or M9.

The whole command took 2,813 seconds on 10 jobs.

Project checks
==============

``make checks`` on the final database with its SPEF (SS; 907 drivers unannotated, as on run 23's
one-pass route), ``make xcheck`` and the scan shift simulation:

========================================  ============================================  ==========
check                                     run 25 (run 24)                               limit
========================================  ============================================  ==========
clk_link insertion, offsets included      451.0 ps (453.7 ps)                           350 ps
clk_link skew outside the groups          90.6 ps, 317.2 to 407.9 ps (89.9 ps)          80 ps
clk_link port registers                   50.3 ps from their mean of 357.6 ps (49.7)    25 ps
clk_mesh insertion, skew                  278.5 ps, 33.6 ps (278.1, 33.6)               350, 80
clk_mesh port registers                   22.6 ps (22.5 ps)                             20 ps
translation_sram landing                  15.0 ps (14.3 ps)                             15 ps
tracker_sram landing                      16.5 ps (16.7 ps)                             15 ps
replay_sram landing                       41.6 ps at the check macro (41.5 ps)          15 ps
translation_capture landing               20.4 ps (21.3 ps)                             15 ps
replay_capture landing                    57.1 ps (59.7 ps)                             15 ps
loop_registers landing                    62.9 ps (62.3 ps)                             15 ps
hold buffers                              6.76% of 12,533.3 um2, 11,914 cells           under 8%
SLVT share                                6.21% of cells (6.22%)                        at most 28%
utilization at floorplan                  48.26%                                        48 +- 2
four-state reset check                    pass                                          pass
========================================  ============================================  ==========

The scan shift simulation on the final netlist passes: 32 chains, 17,035 flops, longest chain 564.

What it decided
===============

The router finishes this design in one session on this machine: 2 h 23 min on 10 threads, with
passes 3 onwards taking 17 minutes together, so a route need not be stopped after its second
pass. On the finished route the layout checks pass, and what keeps the block from sign-off is
timing and clocks: the replay read path (-171.7 ps), the transmit outputs (-78.0 ps), hold at
scan inputs behind the replay capture group (-16.6 ps at FF), slew, clock slew, and the
project's clock insertion, skew and landing figures.
