=====================================================================
Run 35: the redrawn east half and the two RTL repairs, make signoff
=====================================================================

Run 35 is the first routed result of the floorplan of runs 30 to 32 ("Runs 30 to 34: east half
redrawn, judged at global route"), and it carries the two repairs of commit 9e0ece2: the write
window no longer takes a key into its last entry while the window is full at a depth of 128, and
the receive buffer frees a header flit with no valid slot only in ring order. Both repairs change
synthesis, so the block was rebuilt from the RTL rather than patched on run 27's database.

A clean clone of commit 9e0ece2, with ``build/`` a link to an empty folder on a new machine, ran

.. code-block:: text

   make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12

from 22:33. At 22:58, while global route ran, the clone was fast-forwarded to commit fc8b94f,
which adds the bench cases of the two repairs and touches no stage input (the stages' stamps hash
their inputs); the sign-off command therefore judged the bench of commit fc8b94f.

Stages
======

=======================================  ============  =========================================
stage                                    ended         figures
=======================================  ============  =========================================
synthesis                                22:35         50,847 cells, 16,578 um2
floorplan, macros, pins, corridor, grid  22:35
placement                                22:42         setup met (SS, estimates)
clock tree, skew schedule, repair        22:55         clk_link balanced mean 380.0 ps, spread
                                                       80.4 ps; setup and hold met; 4,274 hold
                                                       buffers (2.61% of cell area)
global route and its repair              23:36         no overflow; setup -54.7 ps (124), hold
                                                       -95.8 ps (701) on the final global routes
detailed route                           02:06         18 passes: 22,414, 2,830, 1,955, 88, 12,
                                                       12, then 1 for eleven passes, 0; 2 h 30
                                                       min, peak 36.0 GB
ECO (flavour swaps), clock ECO, final    02:17         258 setup and 207 hold swaps; setup met,
                                                       hold -103.8 ps (615) on the flow's own
                                                       extracted parasitics
=======================================  ============  =========================================

The sign-off command started at 02:20 and was stopped at 02:49, after the checks below had
printed, because the final netlist was not the design:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 353 s
           fail registers: 16 of 17035 registers' next states differ from the synthesised
           netlist: u_mesh.gen_group[6].stage2_word[67], u_response.slot0_data[209], ...
   FAIL  gatesim      11 of 22 items passed, 423 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 46:
           mesh_out_data in mesh cycle 56 differs from mesh_in_data two cycles before
   FAIL  rtl          4 of 6 items passed, 1257 s
   PASS  drc, routing, lvs, placement, bench, coverage, mutants, crossings, grid, macros

The scan reorder at the end of the skew stage was the cause. It joins each ``scan_out`` port to
its chain's new last flop at the pin that it reaches by walking from the port through buffers.
Where a buffer on that walk also drove logic, that pin was the buffer's input, so the logic took
the new last flop's output. Reading the input of ``u_mesh.gen_group[6].stage1_word[67]``'s output
inverter in each stage's database shows the fault from the skew stage on:

.. code-block:: text

   4_1_cts:  _56399_/A net net15288 driver place15289/Y <- u_mesh.gen_group[6].stage1_word[67]/QN
   4_2_skew: _56399_/A net net15288 driver place15289/Y <- u_mesh.gen_group[6].stage1_word[41]/QN

Runs 31 to 34 had the same reorder but were judged at global route, where no check compares the
netlist. Eight of the 32 ports had such a buffer. Fixing the walk changes the skew stage and
every stage after it, which is a new whole run of about four and a half hours, so a stage after
the ECO puts the logic back on the routed database instead (``flow/scan_repair.tcl``, run 37).

Hold at the fast corner
=======================

The routed database misses hold by up to 103.8 ps at 615 endpoints at FF, and the sign-off
command's slack check (stopped run) read -58.8 ps at SS and -84.2 ps at TT as well. The worst
paths run from the issue unit's data registers into the packer, one inverter apart, and the
capture clock arrives 153 ps after the launch clock at FF:

.. code-block:: text

   launch  loop_registers_leaf16925/Y                        216.8 ps
   capture clkbuf_4_9__f_clk_link/Y                          141.5
           delaybuf_16_clk_link/Y       37.6 fF   137.7 ps   279.3
           clkbuf_leaf_156_clk_link/Y                        319.8
           u_transmit.u_packer.g_data[1].stored[381]/CLK     370.1 ps

``delaybuf_16_clk_link`` drives 127 um of M4 and M5 to nine leaf buffers, and the net that feeds
it, ``clknet_4_9__leaf_clk_link``, is routed 287 um long for a bounding half-perimeter of
102 um. Over all clock nets the routed length is 50.5 mm against 40.6 mm of half-perimeters, but
a few trunk nets south of the replay band detour by two to four and a half times (for example
``clknet_leaf_153_clk_link``, 153 um for 33 um, and the clock nets of replay slots 2 and 3,
2.9 times). The clock ECO stage measured 583.2 ps of insertion and 189.1 ps of skew on the
extracted wires, against 412 ps and 80.4 ps at the skew stage with estimates. Global route needed
22 extra iterations to remove overflow on this floorplan (run 27's: 16), and the detours are
those iterations' work on clock nets. The skew and repair stages cannot see them, and the ECO's
flavour swaps cannot recover 100 ps.

Run 36: hold chains on the routed database
==========================================

The ECO stage lists hold-buffer chains for the misses that no swap reaches (1,289 buffers at 728
endpoints). Run 36 put them in with ``FLOW_ECO_CHAINS=1`` on run 35's routed database (8
threads). The router's first incremental pass had reached 10% of the die after 10 min 17 s, the
pace of a whole pass, as in run 20, and was stopped so that the scan repair and sign-off could
run in the session.

Run 37: the scan output repair
==============================

``flow/scan_repair.tcl`` runs between the ECO and the clock ECO. For each ``scan_out`` port it
repeats the reorder's walk in the clock-tree stage's database, which names the pin that the
reorder moved and the flop that drove it, and where the walk from the port on the routed
database meets logic before that pin, it puts the pin back on that flop and joins the port's own
path to the new last flop at its first unshared pin. On run 35's ECO database it repaired 8 of the
32 paths and took up 24 wires:

.. code-block:: text

   scan repair: scan_out[28]: place15289/A back on u_mesh.gen_group[6].stage1_word[67]/QN,
                place15288/A on u_mesh.gen_group[6].stage1_word[41]

A first form of the repair took the flop from the loads behind the shared buffer. Written out
without routing, it left 1,042 registers different from synthesis, because scan inputs were
among those loads. The form above, written out the same way, passed the sign-off command's
equivalence check (6 of 6 items) before it was routed.

Run 37 then ran the repair stage on run 35's ECO database with ``make signoff FLOW_THREADS=14
SIGNOFF_THREADS=14`` at commit 0f5e123, in a copy of run 35's build folder, so that make ran
only the stages after the ECO. The router's first pass over the die, which an incremental route
makes whatever the size of the change, left 4,449 markers after 47 minutes, and its second pass
4,228 after 40 more. Run 35's own route, on the whole netlist, had gone from 22,414 to 2,830 in
its first two passes. A route of 24 changed nets that leaves thousands of markers over the die
was not diagnosed here (the markers' rules and places were not read). The run was stopped so
that the work could land, and the clock ECO, the final stage and the sign-off command on the
repaired database have not run.

The reorder itself was then mended: the walk from a port stops at the first net that also drives
logic. The skew stage of commit 17f1baa, run in a scratch folder on run 35's clock-tree database,
passed the sign-off command's equivalence check at that stage and the scan shift simulation on
its netlist:

.. code-block:: text

   scan: 17035 flops in 32 chains ordered by clock tree, 51 buffers of the old order removed
   SCAN PASS 32 chains, 17035 flops, 692 bits a chain, longest chain 564

No whole run has used it yet.
