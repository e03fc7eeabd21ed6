========================================================
Runs 30 to 34: east half redrawn, judged at global route
========================================================

Run 27 missed output setup on ``link_tx_flit`` by 158.5 ps at SS, with the worst slew of the run
(0.833 ns) on the same path. Its ``link_tx`` pins lay on the east edge behind the replay band
(y = 77.8 to 161.8 um), with an 8.7 um strip between slot 3's halo and the core edge, too short
for rows. The flit registers stood west of the corridor, and the output buffers stood up to
40 um south of their pins. Runs 26 and 29 had placed the flit registers east of the corridor by
script and overflowed global route beside the tracker macros, which stood against the corridor's
west side in the south half and blocked M1 to M4 over 70 um of the only band through which the
west half's buses reach the east half's logic.

These runs redraw the east half and the crossings from the data flow, one change at a time, and
judge each at global route. They start from run 27's synthesized netlist (unchanged inputs) and
ran in folders of their own, 5 to 10 threads a stage.

Floorplans compared
===================

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - run
     - floorplan
     - reason
   * - 30
     - trackers stacked against the corridor's west side in the north half; corridor 6.48 um
       west of the core's centre; replay band set back 17.28 um from the east edge (15.1 um of
       rows east of slot 3); ``link_tx`` pins behind the band as before;
       ``FLOW_TRANSMIT_PLACE=3`` (the 512 ``link_tx_flit`` registers in the row nearest their
       pins, in the strip east of the band); a tracker grid with M7 straps
     - take the trackers out of the crossing and give the output stage rows beside its pins
   * - 30, free
     - the same floorplan, registers placed freely (``FLOW_TRANSMIT_PLACE=0``)
     - what the placer does alone on the new floorplan
   * - 31
     - run 30 with the scan chains ordered again by clock tree after the skew schedule
     - hold buffers on scan hops between leaves
   * - 32
     - run 31 with ``link_tx`` and ``link_rx`` exchanged on the east edge: ``link_tx`` in the
       lower half, south of the band, ``link_rx`` behind it
     - in runs 30 and 31 every net of the flit registers crossed slot 3 on M6
   * - 33
     - run 32 with the replay check macro against the south edge instead of under the first pair
     - in run 32 the write data of the first pair's channel squeezed through the 5.5 um between
       the check macro and the band
   * - 34
     - run 33 with the registers placed freely
     - the same comparison as run 30's

Global route was judged in two ways: the global-route stage itself (flow/groute.tcl, 30 congestion
iterations, repair rounds), and a short global route of the repair stage's database with 3
congestion iterations and the flow's layers and capacities (a scratch session), whose overflow map
shows where the demand lies. On run 27's repair database the short route gave 151 overflowed
resources, and the stage's own route ended with none after 16 extra iterations.

Results
=======

=======================  =========  =========  =========  =========  =========  =========  =========
figure                   run 27     30         30, free   31         32         33         34
=======================  =========  =========  =========  =========  =========  =========  =========
placed HPWL (um)         8.00e5     7.85e5     7.73e5     7.85e5     7.94e5     7.80e5     7.77e5
placement setup (ps)     -44.1      met        -4.0       met        met        met        met
skew stage mean (ps)     364.4      362.7      406.1      362.7      367.3      344.4      434.6
skew stage spread (ps)   79.5       93.7       106.2      93.7       90.1       57.9       111.8
repair setup (ps)        -6.6       -18.1      met        -20.6      met        met        -67.8
repair hold (ps)         -31.6      -45.8      met        met        met        met        met
hold buffers at repair   6,794      6,835      6,915      5,060      4,554      4,590      5,559
cell area (um2)          12,162.0   12,145.0   12,274.0   12,029.7   11,928.8   11,876.9   12,095.8
short route overflow     151        1,001      383        \-         356        631        142
stage's global route     0 [1]      not ended  \-         not ended  0 [2]      not ended  \-
=======================  =========  =========  =========  =========  =========  =========  =========

[1] After 16 extra iterations. [2] After 22 extra iterations.

Run 30's short route overflowed over slot 3 and the strip east of it (x = 210 to 230 um,
y = 90 to 170 um, 729 of its 1,001 on M6). The nets there are the flit registers' own: the replay
write data into slots 0 and 2 and the registers' scan inputs, for example

.. code-block:: text

   net14256: u_transmit.u_replay.u_slot2.macro/wd_in[64] place14257/Y
   net15404: u_transmit.link_tx_flit\[204\]$_DFF_P_/SI place15405/Y

Its stage's global route ran 30 extra iterations, took the non-default rule off clock nets
(GRT-0273) and started again, and was stopped after 31 min; run 31's did the same and was stopped
after 52 min. With ``link_tx`` south of the band (run 32) the slot-3 overflow went, and the rest
gathered around the check macro (x = 160 to 190 um, y = 20 to 80 um) and at the band's south-east
corner. With the check macro at the south edge (run 33) the short route found 631, in two places:
the corridor's south end (x = 110 to 130 um, y = 0 to 20 um, 208), a mix of scan-enable leaves,
mesh clock nets and host-side logic, and the check macro's pin side (x = 160 to 180 um).

Placing the registers freely (runs 30, free, and 34) gave the lowest short-route overflow but the
deepest clk_link tree at the skew stage (406.1 and 434.6 ps mean, against 344.4 with the
registers by their pins in run 33) and, in run 34, -67.8 ps of setup at the repair stage.
Ordering the chains by clock tree (run 31 against run 30) took the repair stage's hold misses from
464 endpoints to none and its hold buffers from 6,835 to 5,060.

The power grid's M9 straps, and with them the bump feed points, are those of run 27: the bump
script run on run 30's grid gave the same 324 VDD and 405 VSS points as the sign-off
configuration.

Run 32 through the global-route stage
=====================================

Run 32's stage ran in 43 min on 4 threads (10:52 to 11:35). Its first route ended with no
overflow after 22 extra iterations (1.205e6 um), and so did the final whole route after the repair
rounds (1.218e6 um). Run 33's first route had run 80 extra iterations and taken the non-default
rule off two clock nets when it was stopped.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - global-route stage figure
     - run 32
     - run 27
   * - first route, setup at SS
     - -202.2 ps (1,022 endpoints)
     - -201.5 ps (888)
   * - first route, hold at FF
     - -113.9 ps (2,253)
     - -64.0 ps (2,868)
   * - after round 1
     - setup -201.2 ps (58), hold -17.8 ps (3)
     - setup -122.6 ps (49), hold -28.6 ps (13)
   * - after round 2
     - setup -252.4 ps (37), hold met
     - setup -62.6 ps (3), hold met
   * - after the final whole route
     - setup -39.3 ps (4), hold -105.8 ps (729), clk_mesh hold -5.9 ps (296)
     - setup -222.2 ps (72), hold -29.5 ps (385)
   * - hold buffers added at this stage
     - 5,457 (after 605 and 3 swaps)
     - 8,067 in round 1
   * - hold buffers in all
     - 9,996 cells, 763.6 um2, 6.12% of cell area
     - 15,100 cells, 8.08% (final database)
   * - standard-cell area
     - 12,475.0 um2
     - 12,869.2 um2 (final database)

The worst setup paths after the final route run from the receive unit's output select into the
response unit's slot data (-39.3 ps) and from the packer's data select into ``link_tx_flit[396]``
(-18.1 ps). The final route's hold figure rests on global-route parasitics: the same database
with placement estimates, the constraints read after them and scan_in timed as in shift mode
(a scratch session) meets hold at FF and misses setup by 29.4 ps at 5 endpoints. Run 27 had the
same gap (round 2 met hold, its final route read -29.5 ps), and its routed sign-off read
-14.3 ps.

The legalizer still moves the round's wire buffers a long way (repair that legalization undoes).
Round 1's largest moves are wire buffers that the repair put over the replay band, on the nets
from the ``link_rx`` pins behind the band to the receive unit, for example

.. code-block:: text

   46.76 um  BUFx12_ASAP7_75t_R   from 182.14 162.00 to 136.73 160.65  wire22901
   46.06 um  BUFx12_ASAP7_75t_R   from 184.09 162.00 to 227.99 159.84  wire22392
   40.18 um  BUFx16f_ASAP7_75t_R  from 180.41 114.75 to 179.93  75.06  wire22371

Round 2's setup after legalization (-252.4 ps) is that loss. The hold chains moved at most
10.5 um. The final whole route recovered most of it, but the cause stands: ``link_rx`` now crosses
the band, where no buffer can stand.

The clk_link tree on run 31's placement
=======================================

Two structural forms of the clk_link tree were tried on run 31's placement, stages cts, skew and
repair in a folder of their own (scratch, not in the flow). The stock tree clusters the 801 clock
gate copies in fours, which gives 201 clusters under four binary levels.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (SS, placement parasitics)
     - stock, run 31
     - gate clusters of 12 within 40 um
     - 16 taps from one root buffer
   * - cts stage, balanced mean / spread / max (ps)
     - 349.4 / 87.3 / 384.8
     - 337.9 / 85.5 / 383.0
     - 403.4 / 103.4 / 461.0
   * - skew stage, balanced mean / spread (ps)
     - 362.7 / 93.7
     - 355.4 / 90.2
     - \-
   * - insertion at the skew stage (ps)
     - 405.7
     - 396.3
     - \-
   * - repair, setup / hold at FF
     - -20.6 ps / met
     - -12.6 ps / -2.2 ps (33)
     - \-
   * - hold buffers at repair
     - 5,060
     - 5,492
     - \-

Clusters of 12 gates took one level out of the gate tree (10.0 cells a path against 11.2) for
9.4 ps of insertion, and the wider fan-outs gave most of the level back. The tap tree built its
own root buffer beside each tap and balanced the trunk with delay buffers, 54 ps later than the
stock tree. Neither is in the flow. The latest sinks, at about 383 ps in every form, are ungated
registers on the register tree: on the 99th-percentile sink a leaf buffer at (11, 20) um is fed
over about 106 um of wire without a repeater from its parent at (83, 53) um, and that one stage
costs 124 ps. That stage is the next structural target.

What it decided
===============

The floorplan of run 32 is kept: trackers in the north half, ``link_tx`` south of the band with
its flit registers beside their pins, ``link_rx`` behind the band with its port buffers in the
strip, the check macro under the first pair, and chains ordered by clock tree. It is the only
redrawn floorplan whose global route ended, its repair stage met setup and hold with 33% fewer
hold buffers than run 27, and its final global route's setup is 183 ps better than run 27's.
Open: the ``link_rx`` wire buffers over the band, and the hold figure of the final global route.

What was not run
================

No detailed route, ECO or sign-off run has been completed on any of these floorplans. Run 32's
global route went into the router (flow/droute.tcl, 10 threads) at 12:44, and the router was
stopped at 14:14 after two passes, so that the work could land; its database was not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - router pass
     - run 32
     - run 27
   * - first, markers
     - 22,001 (34 min, 1.049e6 um of wire)
     - 22,021
   * - second, markers
     - 2,866 (50 min)
     - 2,528

The peak resident set was 34.0 GB. Not run: the rest of the router, the ECO and clock ECO stages,
GDS, the sign-off command, make checks and the scan shift simulation on this floorplan.
