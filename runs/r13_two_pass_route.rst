==================================================================
Run 13: run 11 through two router passes, GDS and whole sign-off
==================================================================

Run 13 takes run 11's global-route database (the flow of commit 55baf21: SDFHx1 scan flops, closed
corridor, stronger grid, a tie cell for each load, repaired ``scan_en`` leaves, straps to the macros'
edges) through two passes of detailed route, fill, GDS and SPEF, and runs the whole sign-off command
on it. It was made in ``build/flow`` (run 11's files copied in with their stamps rewritten) with

.. code-block:: text

   make FLOW_THREADS=14 FLOW_DROUTE_ITERATIONS=1 build/flow/5_2_droute.odb
   make FLOW_THREADS=14 FLOW_DROUTE_ITERATIONS=1 FLOW_ECO_ITERATIONS=0 build/flow/6_final.gds   (stopped in the ECO's route)
   make FLOW_THREADS=14 FLOW_DROUTE_ITERATIONS=1 FLOW_ECO=0 build/flow/6_final.gds
   make checks CHECK_THREADS=2 -o build/flow/6_final.odb -o build/flow/2_1_floorplan.odb
   python3 scripts/scan_shift_sim.py build/flow/6_final.v build/flow/reports/scan_chains.txt --out build/scan_shift
   signoff run signoff/frq.toml --record -j 10

``FLOW_DROUTE_ITERATIONS=1`` gives the router two passes (0 and 1), against 64 by default, and
``FLOW_ECO=0`` passes the routed database through the ECO stage unchanged, for the reasons below.
The route is not clean, so the figures are those of a dirty layout.

Detailed route
==============

The router's own lines (14 threads):

.. code-block:: text

   pass 0:  56 min 28 s, 12:21 CPU hours, peak 32.3 GB   Number of violations = 24602
   pass 1:  95 min 35 s, 20:56 CPU hours, peak 35.0 GB   Number of violations = 2736
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     96      0     55      0     14      0      3      0
   EOL                  0     97      0     22      0     59      0     10      0      4      0      0
   Metal Spacing      111     67      0    205      0    116      0     31      0      3      0      0
   Recheck             21    419      0    294      0     38      0      0      0      0      0      0
   Short                0     54      1     63      0     72      3     13      0      8      0      3
   eolKeepOut           0    462      0     78      0    242      0     51      0     21      0      0
   Total wire length = 1003923 um.
   Total number of vias = 819750.

The first pass matches run 09's (22,944 markers, 53 minutes). The second pass, which rips up and
redraws every window that holds a marker, took 70% longer than the first and removed 89% of the
markers. The route was stopped there so that the sign-off run could end in the working session.

ECO stage
=========

The ECO stage was first run with ``FLOW_ECO_ITERATIONS=0`` (its repair, then one incremental router
pass). Its repair on the extracted parasitics, from its own lines:

.. code-block:: text

   before:  clk_link  setup slow WNS -68.1 ps  TNS -414.6 ps   failing 25
            clk_link  hold  fast WNS -24.4 ps  TNS -2047.4 ps  failing 751
   [INFO RSZ-0034] Found 149 slew violations.
   [INFO RSZ-0038] Inserted 120 buffers in 148 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
       final |  0 | 11 |  0 |  0 |  0 | +0.0% |  1.184 | ... |  0 | link_tx_flit[157]
   [INFO RSZ-0046] Found 1607 endpoints with hold violations.
       final |  0 | 1260 |  0 | +0.4% |  2.002 |  0.000 | u_transmit.u_packer.g_data[0].stored[357]$_DFF_P_/SI
   1380 cells added, 2757 nets rerouted after the repair

The resizer cleared setup (+1.2 ps, 11 resized cells) and hold (+2.0 ps, 1,260 buffers) on the
routed parasitics. The incremental router pass that follows draws only the 2,757 nets whose wires
were taken out, but it still visits every window with the other nets as fixed shapes: it reached
20% of the die in 14 min 48 s with 35 GB (the first full pass: 20% in about 4 minutes, 21 GB), so
it would have run for over an hour. It was stopped, and the stage was run again with ``FLOW_ECO=0``.
The ECO's repair is therefore not in the final database.

Final timing (flow's own report)
================================

The final stage placed 447,996 filler cells. On its extracted SPEF (func mode, SS setup, FF hold):

.. code-block:: text

   clk_link  setup slow WNS    -68.1 ps  TNS     -414.6 ps  failing     25
   clk_link  hold  fast WNS    -24.4 ps  TNS    -2047.4 ps  failing    751
   clk_mesh  setup slow WNS      0.0 ps  TNS        0.0 ps  failing      0
   clk_mesh  hold  fast WNS     -0.5 ps  TNS       -0.5 ps  failing      2
   clk_ring  setup slow WNS      0.0 ps  TNS        0.0 ps  failing      0
   clk_ring  hold  fast WNS      0.0 ps  TNS        0.0 ps  failing      0

The worst setup paths are again the replay check SRAM's read data into the replay flit registers
(-68.1 ps) and ``link_tx_flit`` outputs (-62.5 ps).

Project checks
==============

``make checks`` on the final database with its SPEF (SS):

.. code-block:: text

   FAIL clk_link insertion: 450.4 ps at u_transmit.u_replay.replay_flit[278]$_DFF_P_/CLK, offsets included (limit 350)
   FAIL clk_link skew outside the groups: 108.7 ps over 12852 sinks, 305.6 to 414.3 ps, balanced latency 356.4 ps (limit 80)
   FAIL clk_link port registers: 33.4 ps from their mean of 362.1 ps over 7147 registers (limit 25)
   PASS clk_mesh port registers: 12.7 ps from their mean of 249.9 ps over 1154 registers (limit 20)
   PASS landing translation_sram: target -30.0 ps, worst member -41.4 ps at u_translate.u_way0.macro/clk, 11.4 ps away (limit 15)
   FAIL landing replay_sram: target -20.0 ps, worst member -88.0 ps at u_transmit.u_replay.u_slot3.macro/clk, 68.0 ps away (limit 15)
   FAIL landing tracker_sram: target -40.0 ps, worst member -82.7 ps at u_tracker.u_bank1.macro/rclk, 42.7 ps away (limit 15)
   FAIL landing translation_capture: target +20.0 ps, worst member -3.5 ps at u_translate.lru_update_way$_DFF_P_/CLK, 23.5 ps away (limit 15)
   FAIL landing replay_capture: target +40.0 ps, worst member +94.1 ps at u_transmit.u_replay.replay_flit[278]$_DFF_P_/CLK, 54.1 ps away (limit 15)
   FAIL landing loop_registers: target +20.0 ps, worst member -6.6 ps at u_issue.ev_access_error$_SDFF_PN0_/CLK, 26.6 ps away (limit 15)
   PASS clk_mesh insertion: 262.6 ps (limit 350)
   PASS clk_mesh skew: 17.5 ps over 1156 sinks, 245.1 to 262.6 ps (limit 80)
   INFO clk_ring insertion 82.7 ps, skew 2.8 ps over 102 sinks
   PASS hold buffers: 7953 cells, 579.77 um2, 4.77% of 12161.6 um2 of standard cells (limit under 8%)
   PASS slvt share: 4172 of 71499 cells, 5.84% (limit 28%)
   PASS utilization at floorplan: 48.26% of 37294.5 um2 after the scan swap (target 48 +- 2)

Every offset stays within its 120 ps bound. The skew outside the groups, which passed in run 09
(72.1 ps), fails here: of the 381 clk_link sinks outside the groups with more than 385 ps, 360 are
in the transmit unit, and the latest are the packer's header registers
(``u_transmit.u_packer.g_header[6]`` and ``[7]``, up to 414.3 ps), whose clock pins also broke the
clock slew limit in run 09. A look at the final database afterwards (a scratch OpenROAD session): the
header registers of ``g_header[7]`` hang on their own gated clock, whose leaf is a BUFx12 SLVT
buffer with 11 loads within 11 by 12 um, so their lateness lies upstream of the leaf, in the gated
branch, which was not traced further. The clock slew miss of the sign-off run (below) sits on the
skew stage's replay capture leaf ``replay_capture_leaf15588``: a BUFx4f LVT buffer at (169.0,
53.7) um driving 8 replay flit registers spread over 27.7 by 16.7 um, a weak cell for that
spread, in the same halo column where the IR drop peaks.

Resuming the route from a routed database
=========================================

The router treats a database that already holds wires as incremental: its first three passes
then draw only nets without wires, and the markers are repaired from the fourth pass on. To see
what resuming costs, the routed database of this run was given to ``detailed_route`` again in a
scratch session (4 threads, beside the sign-off run, ``-droute_end_iter 8``). With no net left to
draw, its first pass had covered 10% of the die after 38 minutes (16 GB), so each of the three
incremental passes costs about as much as a full one, and the session was stopped. The same holds
for the ECO stage's route above. Resuming a stopped route therefore buys nothing here: the route
has to run through in one session. The router's source writes a database after each pass under
the debug setting ``set_debug_level DRT snapshot 1``; no pass ended under it in this run, so
whether that keeps a route's progress here is not yet known.

Sign-off command
================

``signoff run signoff/frq.toml --record -j 10`` started at 08:53 on the final database. Its lines,
in the order that it printed them (reasons shortened, the pending rows' text left out):

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, grid, equiv, crossings
   OPEN  lvs          6 of 7 items passed, 833 s
           fail shorts: 113 shorts: VDD to _00143_ to _05819_ to _07112_, VSS to ..., host_req_data[106] to host_req_data[300], ...
   OPEN  electrical   7 of 13 items passed, 977 s
           fail slew/func/SS: 344 pins over; worst _50373_/A2 0.6471 ns (at most 0.32)
           fail slew/func/TT: 139 pins over; worst output2718/A 0.595 ns
           fail slew/func/FF: 97 pins over; worst output2718/A 0.5747 ns
           (the same in shift mode)
   PASS  parasitics, corners
   OPEN  slack        30 of 36 items passed, 985 s
           fail setup/func/SS: -0.068126 ns, u_transmit.u_replay.u_check.macro/rd_out[33] to u_transmit.u_replay.replay_flit[508]$_DFF_P_/D; 16 of 35825 endpoints miss, by 0.2417 ns in all
           fail output_setup/func/SS: -0.058003 ns, u_transmit.link_tx_flit[402]$_DFF_P_/QN to link_tx_flit[402]; 7 of 1721 endpoints miss, by 0.1383 ns in all
           fail hold/func/TT: -0.014753 ns, u_transmit.u_packer.g_header[1].stored[36]$_DFF_P_/QN to u_transmit.u_packer.g_header[5].stored[43]$_DFF_P_/SI; 19 of 35784 endpoints miss
           fail hold/func/FF: -0.024415 ns, same path; 520 of 35784 endpoints miss, by 1.438 ns in all
           fail hold/shift/TT: -0.014753 ns, same path; 20 of 53780 endpoints miss
           fail hold/shift/FF: -0.024415 ns, same path; 521 of 53780 endpoints miss, by 1.444 ns in all
   PASS  power, rtl, macros, gatesim
   OPEN  ir           0 of 2 items passed, 2502 s
           fail drop/VDD: 3.0607 % (at most 2), 21.4 mV at u_transmit_u_replay_u_slot2_macro_clk_buffer (168.912, 66.69)
           fail drop/VSS: 2.7704 % (at most 2), 19.4 mV at u_transmit_u_replay_u_slot3_macro_clk_buffer (169.128, 57.24)
   OPEN  drc          3 of 14 items passed, 2925 s
           11 rules, e.g. M4.S.2: 62, M4.AUX.3: 50, M4.S.1: 28, V4.S.1-2-3: 21 (182 in all); the deck ran on 85 of the die's 425 windows
   PASS  mutants
   OPEN  routing      3 of 32 items passed, 3418 s
           e.g. Lef58EolKeepOut/M2: 462, Lef58EolKeepOut/M4: 242, Lef58SpacingEndOfLine/M2: 97, Lef58CutSpacingTable/V3: 96
   PASS  exceptions   3 of 3 items passed, 6578 s
   OPEN  clocks       20 of 22 items passed, 6580 s
           fail slew/func/TT: 82.661 ps (at most 60), u_transmit.u_replay.replay_flit[278]$_DFF_P_/CLK; 9 of 17035 pins over
           fail slew/shift/TT: 82.661 ps (at most 60), same pin; 9 of 17035 pins over
   PASS  constrained  19 of 19 items passed, 6580 s
   PASS  sdc          22 of 22 items passed, 6586 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN frq (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 6,586 s. No check failed: each miss stands on a row of ``signoff/pending`` (whose
figures were rewritten for this run), which is why the command reports them as open and the block
is not signed off. The clock slew miss moved from the packer's header registers (run 09: 120 ps at
13 pins) to replay flit registers of the replay capture group (82.7 ps at 9 pins), again on clock
wires of the unfinished route. The record's figures include 125.5 mW of power and 1.0039 m of
wire; ``runs/signoff.csv`` is the command's own file.

Worst negative slack and total negative slack per mode and corner, summed by us from the
command's own slack tables (``timing/<mode>/<corner>/sta.tsv``), in ps:

==========  ===================  ====================  ==================  ===================
mode        setup SS             output setup SS       hold TT             hold FF
==========  ===================  ====================  ==================  ===================
func        -68.1 / -241.7 (16)  -58.0 / -138.3 (7)    -14.8 / -75.0 (19)  -24.4 / -1,438 (520)
shift       +212.6               +6,372                -14.8 / -75.8 (20)  -24.4 / -1,445 (521)
==========  ===================  ====================  ==================  ===================

Setup at TT and FF and hold at SS pass in both modes (func setup TT +136.8, FF +180.3; hold SS
+1.6). Against run 09, setup at SS has fewer misses (16 against 71) but a worse worst path
(-68.1 against -34.9 ps), and hold at FF is 4.7 ps worse; shift hold at SS now passes.

IR drop, counted by us in 12.5 um squares from the check's voltage tables (523,760 supply pins,
fillers included): the median drop is 5.8 mV on VDD and 3.8 mV on VSS, 99% of pins lie within
12.4 and 10.9 mV, and 2,649 VDD and 827 VSS pins are over 14 mV (2%). They lie in the pin-side halo
west of the replay check macro (x = 162 to 175 um, y = 37 to 75 um, where the macros' clock buffers
stand), between the two translation macros (x = 50 to 62 um, y = 112 to 150 um) and along the south
edge under the mesh stages (x = 100 to 137 um). The macro grid's halo holds the core straps off the
macros' pin edges, so those rows run far from a strap.
