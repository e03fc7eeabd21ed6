=====================================================================
Run 16: run 15 through two router passes, ECO, GDS and layout checks
=====================================================================

Run 16 gave run 15's global-route database to the router with its full iteration count, with
the flow of commit a2a63aa (the flow of run 15; commit a59fa8d has the same flow files), in a
build folder copied from run 15's, whose stamps matched through global route:

.. code-block:: text

   make FLOW_THREADS=12 build/flow/6_final.gds

The router ran on 12 threads beside runs 17 and 18 on 3. Its second pass ended 3 h 50 min after the
start, and the third would not have ended in the working session, so the route was stopped there
and the database that the router wrote after its second pass (``droute_passes/drt_iter1.odb``)
was carried on as the route: it was copied to ``5_2_droute.odb``, the route stage's stamp was
written as for ``FLOW_DROUTE_ITERATIONS=1`` (two passes), and the rest ran with

.. code-block:: text

   make FLOW_THREADS=14 FLOW_DROUTE_ITERATIONS=1 build/flow/6_final.gds
   make checks CHECK_THREADS=4 -o build/flow/6_final.odb -o build/flow/2_1_floorplan.odb
   python3 scripts/scan_shift_sim.py build/flow/6_final.v build/flow/reports/scan_chains.txt --out build/scan_shift
   signoff run signoff/frq.toml --only layout,decks -j 8 --out build/signoff-r16

The database after pass 1 is the router's own snapshot, taken before the post-processing that a
route which ends by its iteration count gets; the router's own checker wrote no report for it, so
the marker count below is the router's log line. The whole sign-off command was not run: its
timing audits take about 100 minutes, which the session did not have.

Detailed route
==============

From the router's own lines (12 threads):

.. code-block:: text

   pass 0:  84 min 1 s,    16:02 CPU hours, peak 32.6 GB   Number of violations = 23317
   pass 1:  145 min 59 s,  27:42 CPU hours, peak 35.0 GB   Number of violations = 2590

Pass 0 gave the same count as run 15's study of it, as it should on the same database. Pass 1
left 2,590 markers (run 13: 2,736): M2 end-of-line keep-outs 450 and rechecks 471, M3 spacing
257 and rechecks 293, M4 keep-outs 213.

Where pass 0's markers lie (run 15's study report, the same pass): the densest 10 um windows are
at the south edge under the mesh corridor (x = 110 to 130 um: 311, 256 and 197 markers) and
under the replay check macro (x = 170 to 200 um, y = 10 to 30 um: 247, 241, 209, 168), and 3,418
markers lie within 5 um of the die's edges. Of the nets named in the markers, the scan-enable
leaves (``scan_en_l*``) come up 4,478 times, the receive entries' clock nets about 970 times and
the replay decoders' data 883 times.

ECO and final
=============

The ECO stage (flavour swaps only, on the routed parasitics) swapped 24 cells for setup and 261 for
hold, adding no cell and redrawing no wire:

==========================  ==================================  ==================================
figure (func)               before the ECO                      after the ECO, final database
==========================  ==================================  ==================================
clk_link setup, SS          -24.3 ps (3 endpoints, TNS -42.1)   met
clk_link hold, FF           -55.7 ps (1,291, TNS -9,450.5 ps)   -55.7 ps (956, TNS -8,811.5 ps)
clk_mesh hold, FF           -0.3 ps (1)                         met
clk_ring                    met                                 met
SLVT share                  \-                                  4,643 of 71,251 cells, 6.52%
==========================  ==================================  ==================================

These are the flow's own reports (``eco_before.txt``, ``eco_after.txt``, ``final_slack.txt``) on
the SPEF extracted from the routed wires. The worst hold misses are the tracker bank 1 write inputs
(its clock arrives 273.1 ps late at FF, from the skew stage's single buffer that drove 60 um of
wire to the pin: the fault that run 18 changes) and scan inputs of the replay flit registers,
which the schedule clocks late and whose scan predecessors in the packer are clocked on the
balanced tree (-54.4 ps). Fill placed 442,303 filler cells; the GDS streamed with no error.

Project checks
==============

``make checks`` on the final database with its SPEF (SS):

========================================  ============================================  ==========
check                                     run 16                                        limit
========================================  ============================================  ==========
clk_link insertion, offsets included      458.6 ps (replay flit registers)              350 ps
clk_link skew outside the groups          129.0 ps, 301.7 to 430.7 ps                   80 ps
clk_link port registers                   58.1 ps from their mean of 355.4 ps           25 ps
clk_mesh insertion, skew, port registers  269.2 ps, 27.7 ps, 19.2 ps                    350, 80, 20
translation_sram landing                  8.6 ps from its target                        15 ps
replay_sram landing                       80.1 ps (slot 3)                              15 ps
tracker_sram landing                      67.9 ps (bank 1 write clock)                  15 ps
late groups landing                       28.1, 66.4 and 36.3 ps                        15 ps
hold buffers                              4.01% of 12,325.8 um2                         under 8%
SLVT share                                6.52% of cells                                at most 28%
utilization at floorplan                  48.26%                                        48 +- 2
========================================  ============================================  ==========

The scan shift simulation on the final netlist passes: 32 chains, 17,035 flops, longest chain 564.

Sign-off command, layout and deck groups
========================================

``signoff run --only layout,decks`` (SIGNOFF PARTIAL by construction):

=========  ===============================  ================================================
group      first final database             what failed
=========  ===============================  ================================================
placement  PASS, 4 of 4                     \-
grid       PASS, 7 of 7                     \-
macros     PASS, 15 of 15                   \-
power      PASS, 5 of 5                     126.97 mW (the command's figure)
ir         OPEN, 1 of 2                     VSS 2.03% (14.2 mV) at a skew-stage clock buffer
                                            west of the replay check macro; VDD 1.95%
                                            (13.6 mV) passes
routing    OPEN, 3 of 41                    34,121 violations: 21,471 M2 minimum-area,
                                            corner spacing 3,657 on M3 and 2,440 on M4, 453
                                            M2 end-of-line keep-outs
lvs        FAIL, 5 of 7                     93 shorts; 7 M2 wires of the database missing
                                            from the GDS (not on the pending list then)
drc        OPEN, 2 of 18 (85 of 425         22,625 V1 enclosure by M2, 1,061 M3
           windows)                         corner-to-corner, 135 M2 corner-to-corner
antenna    N/A                              the kit has no antenna rules
=========  ===============================  ================================================

The IR drop is the first sign-off figure with the grid of commit b771a35 (M5 straps every 5.4 um,
M6 straps over the macros joined to M7): run 13 read VDD 3.06% and VSS 2.77% on the earlier grid.
The worst VSS cell is one of the clock buffers that the skew stage stacks beside the tree's taps
in the pin-side halo of the replay check macro.

The ECO stage dropped the router's patches
==========================================

The 21,471 minimum-area misses and the 22,625 V1 enclosure markers had one cause. The routed
database holds 133,362 patches (the router's small rectangles for minimum area and via
enclosure, counted as RECT entries in the NETS of a DEF written from it); the final database held
none. The ECO stage extracted parasitics and then wrote its database in the same session, and
extraction drops the patches from the database in memory. Commit 5870a24 splits the stage: one
session extracts, chooses the swaps and lists them, and a second applies the list to the routed
database as the router wrote it; its first apply stopped on a name with escaped brackets, which
commit 11f5962 reads correctly. The ECO, fill and GDS were run again with the stage of commit
11f5962 (the three files copied into the build's checkout), from the same routed database:

.. code-block:: text

   make FLOW_THREADS=14 FLOW_DROUTE_ITERATIONS=1 build/flow/6_final.gds
   make checks CHECK_THREADS=3 -o build/flow/6_final.odb -o build/flow/2_1_floorplan.odb
   python3 scripts/scan_shift_sim.py build/flow/6_final.v build/flow/reports/scan_chains.txt --out build/scan_shift
   signoff run signoff/frq.toml --only routing,lvs,drc -j 10 --out build/signoff-r16b

The second final layout keeps all 133,362 patches; the timing reports and the project checks
read the same figures as on the first (the swaps are the same 285), and the scan shift simulation
passes again. The sign-off groups on it:

=========  ==========================  ======================================================
group      second final database       what failed
=========  ==========================  ======================================================
routing    OPEN, 3 of 31               1,624 violations: M2 end-of-line keep-outs 450, M4
                                       keep-outs 213, M3 spacing 201 (194 of them against a
                                       supply net), V3 and V4 cut spacing 87 and 71
lvs        OPEN, 6 of 7                96 shorts; the GDS now holds every wire
drc        OPEN, 3 of 13 (85 of 425    10 rules, 134 markers: M4 horizontal and vertical
           windows)                    spacing 46 and 22, M4 bends 28, V4 spacing 21
=========  ==========================  ======================================================

``SIGNOFF PARTIAL``, as a run with ``--only`` is. The IR, power, placement, grid and macro
groups were not run again: the patches are signal metal, which none of them reads.

What it decided
===============

- The flow through the ECO, fill and GDS works on a routed database with the new grid, and the
  grid brings VDD under the 2% limit in sign-off's own check (1.95%); VSS misses it by 0.03
  points at a skew-stage buffer.
- The ECO stage's extraction had dropped every router patch; the split stage keeps them, and the
  routing checker's violation list fell from 34,121 entries (first database, 38 of 41 items
  failed) to 1,624 (28 of 31).
- Two router passes on this die take 3 h 50 min on 12 threads; the route still has to get
  cheaper, or start at the beginning of a session with nothing else on the machine.
- Hold after the ECO (-55.7 ps, 956 endpoints) and the clock figures on routed wires are worse
  than run 13's; the worst hold misses come from the tracker's early clock (the skew stage's
  single buffer, changed in run 18) and from scan inputs of late-clocked replay flit registers.
