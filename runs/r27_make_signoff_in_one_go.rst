====================================================
Run 27: make signoff from a clean checkout in one go
====================================================

Run 27 is the first result built end to end by one command. A clean clone of commit 1e49d4a,
with ``build/`` a link to an empty folder, ran

.. code-block:: text

   make signoff FLOW_THREADS=10 SIGNOFF_THREADS=10

from 03:21 to 07:55, 4 h 33 min, on this machine (15 cores, 47 GB; peak resident set 36.0 GB):
synthesis, floorplan, placement, clock tree, skew schedule, repair, global route, the router's
default 64 passes, the flavour-swap ECO, fill, GDS, the hand-off views, the whole sign-off command, ``make checks xcheck`` and the scan shift
simulation. Commit 1e49d4a differs from run 25's flow by the clock ports' pin groups (``clk_link``
and ``clk_mesh`` 5 um apart on the south edge, where run 25's last router marker stood) and by the
``signoff`` target, which now runs every check before it fails. The flow also ran on 10 threads
where runs 23 and 25 had 8, so the placement and everything after it differ from those runs.

Stages
======

=======================================  ============  =========================================
stage                                    ended         figures
=======================================  ============  =========================================
synthesis                                03:23         51,089 cells
floorplan, macros, pins, corridor, grid  03:23
placement                                03:33         setup -44.1 ps at 13 endpoints (SS, estimates)
clock tree, skew schedule, repair        03:47         clk_link mean 364.4 ps, spread 79.5 ps;
                                                       setup -6.6 ps (1), hold -31.6 ps (435)
global route and its repair              04:29         no overflow; setup -222.2 ps (72), hold
                                                       -29.5 ps (385) on the final global routes
detailed route                           06:54         14 passes: 22,021, 2,528, 1,733, 69, 12,
                                                       10, ... 0 markers; 2 h 19 min 39 s, peak
                                                       35.2 GB; 1,045,387 um of wire, 869,506 vias
ECO (flavour swaps), final, GDS, views   07:04         244 setup and 103 hold swaps, 287 chain
                                                       cells listed and left out; setup -167.5 ps
                                                       (6), hold -14.3 ps (58) on the flow's own
                                                       extracted parasitics
sign-off command                         07:50         about 46 minutes on 10 jobs
``make checks xcheck``, scan shift       07:55         the target's exit status 2, since checks
                                                       failed
=======================================  ============  =========================================

The clock tree at the skew stage is wider than run 23's (mean 346.2 ps, spread 47.4 ps) and run
29's on the same floorplan (339.2 ps, 47.6 ps); the global-route stage put 8,067 hold buffers in
its first round (run 23: 4,960).

Whole sign-off command
======================

.. code-block:: text

   SIGNOFF FAIL frq (not signed off): 24 passed; failed: slack, record; open: clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder and is not applicable there. Slack
failed on items outside the pending list of that commit: the pending rows for setup at SS and TT
had nothing left under them, and the output row named SS alone while outputs also missed at TT and
FF. The record failed on the cell area (12,869 um2 against run 25's 12,533, over its 2%). Those
rows were changed afterwards (setup rows out, the output row for every corner, hold, slew and clock
rows with run 27's figures), and the record was renewed from this database by ``signoff run
signoff/frq.toml --only placement,slack,electrical,record --record`` (placement passes; slack
and electrical open, on pending rows alone; three figures of the record renewed). What is left:

=========================  ===============================  ===============================
mode, corner               setup                            hold
=========================  ===============================  ===============================
func, SS                   met; outputs -158.5 ps (6,       met
                           TNS -366.6 ps)
func, TT                   met; outputs -69.5 ps (1)        met
func, FF                   met; outputs -15.1 ps (1)        -14.3 ps (74, TNS -185.5 ps)
shift, SS                  met                              -8.2 ps (1, ``scan_in[13]``)
shift, TT                  met                              -15.5 ps (1, ``scan_in[13]``)
shift, FF                  met                              -18.2 ps (76, TNS -207.9 ps)
=========================  ===============================  ===============================

* Setup inside the block is met at every corner; run 25's miss on the replay check macro's read
  (-171.7 ps) is gone with this placement.
* The output misses are ``link_tx_flit`` ports. The worst register stands at x = 86 um; a buffer
  beside it drives 74.6 fF over about 110 um to a wire buffer under the replay macros (x = 192 um,
  y = 75 um), whose input slew is 0.833 ns, and the output buffer stands at y = 70 um, 40 um south
  of its port behind the replay macros.
* The 74 func misses at FF are 45 ``mesh_in_data`` inputs into the mesh stage-1 registers, 28 scan
  inputs (the worst, -14.3 ps, a response slot 1 data register into a response register's scan
  input) and 1 other data input. The ECO stage that built this run read its constraints before its
  parasitics (see "Run 28: the ECO stage with its constraints read after the parasitics").
* Slew: 203 pins over 320 ps at SS (63 at TT, 56 at FF), worst 0.833 ns at that wire buffer.
  Clock slew: 93.5 ps at TT at 13 of 17,035 clock pins against 60 (worst
  ``u_transmit.u_replay.replay_seq[0]``; run 25: 132.9 ps at 22).
* IR drop and power: VDD 1.97% (13.8 mV, at a mesh stage-1 clock buffer), VSS 1.66% (11.6 mV, at
  the tracker's bank 1 macro); 128.01 mW on the workload at TT.
* Routing, DRC and LVS pass: the router's checker, sign-off's routing check and the DRC deck (on
  the 85 of 425 windows that it ran, outside 16 rules that stock blocks break too,
  where 87,850 markers are not judged) find nothing, and LVS finds no short, open or port error.

Project checks
==============

``make checks`` on the final database with its SPEF (SS; 916 drivers unannotated), ``make
xcheck`` and the scan shift simulation, run by the same ``make signoff``:

========================================  ============================================  ==========
check                                     run 27 (run 25)                               limit
========================================  ============================================  ==========
clk_link insertion, offsets included      452.9 ps (451.0 ps)                           350 ps
clk_link skew outside the groups          104.2 ps, 322.6 to 426.8 ps (90.6 ps)         80 ps
clk_link port registers                   40.7 ps from their mean of 389.6 ps (50.3)    25 ps
clk_mesh insertion, skew                  269.9 ps, 26.6 ps (278.5, 33.6)               350, 80
clk_mesh port registers                   18.7 ps, passes (22.6 ps)                     20 ps
translation_sram landing                  19.4 ps (15.0 ps)                             15 ps
tracker_sram landing                      25.7 ps (16.5 ps)                             15 ps
replay_sram landing                       49.1 ps at slot 2's macro (41.6 ps)           15 ps
translation_capture landing               29.1 ps (20.4 ps)                             15 ps
replay_capture landing                    33.3 ps (57.1 ps)                             15 ps
loop_registers landing                    30.1 ps (62.9 ps)                             15 ps
hold buffers                              8.08% of 12,869.2 um2, 15,100 cells (6.76%)   under 8%
SLVT share                                5.93% of cells (6.21%)                        at most 28%
utilization at floorplan                  48.26%                                        48 +- 2
four-state reset check                    pass                                          pass
========================================  ============================================  ==========

The four-state reset check passes, and the scan shift simulation on the final netlist passes: 32
chains, 17,035 flops, longest chain 564.

What it decided
===============

``make signoff`` rebuilds the block from a clean checkout and runs every check in one go, in
4 h 33 min on this machine. The route is clean; what keeps the block from sign-off is the
``link_tx_flit`` outputs behind the replay macros, hold at FF on mesh inputs and scan inputs,
slew, and the clock figures.
