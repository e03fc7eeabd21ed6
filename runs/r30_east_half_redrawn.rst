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
stage's global route     0 [1]      not ended  \-         not ended  [2]        [2]        \-
=======================  =========  =========  =========  =========  =========  =========  =========

[1] After 16 extra iterations. [2] See below.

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

What was not run
================

No detailed route, ECO or sign-off run has been made on any of these floorplans.
