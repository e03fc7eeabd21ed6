=====================================================
Run 17: clock gate copies cut at 60 um, global route
=====================================================

Run 17 judged the clock gate cut of commit ef87cc6 at global route: a gate copy whose registers
span more than 60 um is split at its widest gap. It took run 15's placement (the same synthesis,
floorplan and placement databases, whose stamps matched) and rebuilt the tree, the skew stage,
the repair stage and global route with

.. code-block:: text

   make FLOW_THREADS=3 build/flow/5_1_groute.odb

on 3 threads, beside run 16's router on 12. The stages took about 2, 5, 13 and 79 minutes (wall clock).

Figures
=======

Timing is the flow's own report at each stage: setup at SS, hold at FF, func constraints, clk_link.

==========================================  ===========================  ===========================
stage                                       run 17 (cut at 60 um)        run 15
==========================================  ===========================  ===========================
balanced clk_link tree, after the tree      357.9 ps mean, skew 70.7 ps  348.5 ps mean, skew 71.2 ps
clk_mesh tree                               248.1 ps mean, skew 18.6 ps  skew 18.6 ps
repair: setup                               -10.9 ps                     -6.6 ps (1)
repair: hold                                -31.4 ps                     -30.5 ps (469)
repair: hold buffers                        6,822, 4.06%                 6,780, 4.07%
global route, before its repair             setup -236.0 ps (259),       setup -404.8 ps (225),
                                            hold -123.6 ps (2,611)       hold -70.9 ps (1,684)
global route, after round 2                 setup -166.2 ps (37,         setup -11.8 ps (2,
                                            TNS -1,725.2 ps)             TNS -19.3 ps)
                                            hold -116.8 ps (1,493,       hold -61.1 ps (723,
                                            TNS -16,939.5 ps)            TNS -6,702.7 ps)
wire, overflow                              1,218,306 um, 0              1,211,430 um, 0
standard-cell area after the stage          12,435.5 um2                 12,325.6 um2
==========================================  ===========================  ===========================

The cut did what it was written for: the long leaves of the packer header copies went (a scratch
tree run in run 15's session counted 41 gate leaves over 50 um before the cut and 3 after). But
the tree above the gates changed with the new sink clusters, and global route got worse at both
ends.

Causes, from paths and nets read on the global-route database
===============================================================

A hold histogram on global-route parasitics (FF) gave 1,432 failing endpoints, 972 of them the D
inputs of receive entry registers (``u_receive.g_entry[*]``). The worst path and one receive path,
with the clock expanded:

- ``u_issue.issue_host_id[13]`` into ``u_tracker.u_bank0.macro/wdata_in[13]``, -116.8 ps. The
  tracker's write clock comes from the skew stage's buffer for the early tracker group, which sat
  beside a tap at x = 151.7 um, on the far side of the macro from the pin (west edge, x = 94.2
  um): 63.1 fF, 160.2 ps of wire delay and 361 ps of slew at the pin at FF; 471.1 ps of arrival
  and 382.6 ps of slew at SS against a target of 317.9 ps. In run 15 the same buffer stood on the
  pin's side (x = 30.6 um) and reached 328.7 ps with 98.0 ps of slew.
- ``u_receive.g_entry[4].stored[181]`` into the scan input of ``g_entry[2].stored[181]``, -44.7
  ps. The capture clock passes a delay buffer of the tree (``delaybuf_9_clk_link``) whose net
  reaches its four loads over 54.6 um of half-perimeter with 234.8 um of route guide; the leaf
  buffer behind it has 72.2 ps of delay.

Clock nets whose route guide is longer than twice their half-perimeter plus 20 um: 272 of 5,255
(run 15: 290 of 4,863); over 80 um of guide: 65 (run 15: 109). The tree estimates its wires
from Steiner trees on placement, which see no detour, so a change of clusters moves which nets
detour, and by how much.

The early macro clocks are weak in both runs: the skew stage hangs one BUFx8 beside a tree tap
and lets it drive the wire to the macro, which is 60 to 100 um long for the replay macros, whose
clock pins lie at the top of 84 um tall macros. On run 15's global route their clock pins read 68
to 318 ps of slew at SS and arrivals from 256.9 to 390.5 ps against targets of 317.9 to 337.9 ps.

What it decided
===============

The cut is reverted (commit a59fa8d): it was judged at global route, where it lost 154 ps of
setup and 56 ps of hold against run 15. The early macro clocks need a chain of buffers to the pin
and taps on the pin's side of the macro; that change to the skew stage was tried next (run 18).
