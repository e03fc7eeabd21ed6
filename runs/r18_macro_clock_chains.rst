=================================================
Run 18: buffer chains to the macro clock pins
=================================================

Run 18 judged commit 1272ba8 at global route. The skew stage used to hang one BUFx8 beside a tree
tap for each early macro clock pin and let it drive the wire to the pin, 60 to 100 um for the
replay macros; on run 15's global route those pins read 68 to 318 ps of clock slew at SS (run 17:
up to 383 ps, where the tracker's write clock took a tap on the far side of its macro). Now each
pin is driven by a chain: a buffer beside the tap, a repeater at most every 40 um on the way, and
the last buffer at the point of a row nearest the pin, since the legalizer would move a buffer
left off the rows. A tap behind the pin's side of the macro is charged the way round it.

It took run 15's tree (``4_1_cts.odb``, whose stamps matched) and rebuilt the skew stage, the
repair stage and global route in a folder of its own with

.. code-block:: text

   make FLOW_THREADS=3 build/flow/5_1_groute.odb

on 3 threads beside run 16's router; the stages took about 5, 17 and 69 minutes. A first try of the
chain, with its last buffer at a fixed distance in front of the pin, was stopped in the repair
stage: the replay macros' clock pins face the 8.1 um channels, which hold no rows, and the
legalizer moved those buffers 20 to 70 um (one replay pin 77.1 ps off its target at the skew
stage).

Figures
=======

Skew stage, placement parasitics, SS: every SRAM group within 15 ps of its target (translation
319.7 to 322.6 ps against 318.5, replay 330.8 to 340.3 against 328.5, tracker 314.6 to 316.6
against 308.5); the three late groups 17.9 to 19.5 ps off, as in run 15; clk_link outside the
groups 352.3 ps mean, skew 73.7 ps. The chains hold 2 to 6 buffers over 15.6 to 160.0 um.

===============================================  ==============================  ==============================
figure (setup SS, hold FF, func, clk_link)       run 18                          run 15
===============================================  ==============================  ==============================
repair: setup, hold                              -6.9 ps (1), -29.9 ps (463)     -6.6 ps (1), -30.5 ps (469)
repair: hold buffers                             6,784, 4.06%                    6,780, 4.07%
global route, before its repair                  setup -326.5 ps (308),          setup -404.8 ps (225),
                                                 hold -66.2 ps (2,624)           hold -70.9 ps (1,684)
after round 1                                    setup -226.3 ps (62),           setup -78.3 ps (54),
                                                 hold -55.9 ps (1,762)           hold -61.1 ps (731)
after round 2, the stage's result                setup -11.1 ps (3, TNS -24.7),  setup -11.8 ps (2, TNS -19.3),
                                                 hold -53.9 ps (1,435,           hold -61.1 ps (723,
                                                 TNS -9,247.6 ps)                TNS -6,702.7 ps)
wire, overflow                                   1,206,268 um, 0                 1,211,430 um, 0
standard-cell area                               12,326.1 um2                    12,325.6 um2
===============================================  ==============================  ==============================

Macro clock pins on global-route parasitics, SS:

===========================================  ======================  ======================
pin                                          run 18 arrival, slew    run 15 arrival, slew
===========================================  ======================  ======================
u_tracker.u_bank0.macro/wclk                 321.5, 37.4             328.7, 98.0
u_tracker.u_bank0.macro/rclk                 323.1, 39.4             308.3, 205.6
u_tracker.u_bank1.macro/wclk                 342.0, 38.6             390.5, 195.3
u_tracker.u_bank1.macro/rclk                 328.8, 39.3             345.0, 85.7
u_translate.u_way0.macro/clk                 328.6, 37.4             328.3, 101.5
u_translate.u_way1.macro/clk                 333.2, 37.8             332.2, 81.8
u_transmit.u_replay.u_check.macro/clk        352.2, 39.1             333.0, 67.9
u_transmit.u_replay.u_slot0.macro/clk        338.4, 56.3             328.5, 184.2
u_transmit.u_replay.u_slot1.macro/clk        385.5, 55.6             333.6, 317.5
u_transmit.u_replay.u_slot2.macro/clk        362.0, 197.9            256.9, 157.0
u_transmit.u_replay.u_slot3.macro/clk        372.1, 211.3            259.3, 162.9
===========================================  ======================  ======================

Targets at SS, the same in both runs (the same tree, balanced mean 348.5 ps): tracker 308.5 ps,
translation 318.5 ps, replay 328.5 ps.

What it decided
===============

The chains give nine of the eleven macro clock pins a sharp edge at global route. Two are left:
the clock pins of replay slots 2 and 3 face the channel between them, near the core's top edge,
and no row lies within 60 um of them (the channels and the strips east of slot 3 and above the
macros are too narrow for rows), so their last buffer stands west of slot 0 and drives 65 to 73
um over the macros. Turning the replay macros so that their pins come to the channels' south
ends, beside the rows under the macros, is a floorplan change that this run did not make.

The macro arrivals on global-route wires are 13 to 57 ps later than their targets: the chains
were measured on placement estimates, and the route is longer than the estimate. Setup at the
stage's end is as in run 15; hold is 7.2 ps better at its worst but fails at twice as many
endpoints. Most of the stage's loss comes from the legalizer after each repair round (up to 78 um
of displacement, run 15: 71.5 um), which moves repair buffers far from the nets they were sized
for; that, not the chains, is what the next change has to address.

The change is kept (commit 1272ba8) for the clock edges at the macros; no route has been run
with it.
