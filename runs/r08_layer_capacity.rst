================================================
Run 08: global route with reduced layer capacity
================================================

Run 07's detailed route stalled because its global route had used every layer at full track
count (see "Run 07: first full pass through GDS"). We reran the global-route stage on the same
repaired database, now with the capacity of M2 reduced by half, M3 by 40% and M4 to M7 by 20%,
and then started detailed route again.

.. code-block:: text

   layer   usage, run 07   usage, run 08 (of the reduced capacity)
   M2      31.43%          45.41%
   M3      33.72%          47.24%
   M4      25.67%          43.39%
   M5      10.64%          27.81%
   M6      26.37%          38.10%
   M7       0.87%           8.36%
   overflow 0 in both runs

The routes move up to M5 to M7 and grow longer, and timing after the stage's repair is worse than
in run 07:

================================  ================  ================
global-route stage, after repair  run 07            run 08
================================  ================  ================
clk_link setup (SS)               -7.2 ps, 30       -49.3 ps, 95
clk_link hold (FF)                -8.0 ps, 126      -25.1 ps, 232
clk_mesh setup and hold           0, -0.3 ps        0, 0
cells added by the stage          1,100             1,107
================================  ================  ================

The worst setup paths now run from ``replay_valid`` to the ``link_tx_flit`` output registers, whose
512-bit select it drives; the stage's repair left them after the final legalization and
incremental route. The hold repair spent most of its 1,090 iterations on one scan input
(``u_transmit.u_replay.read_stage_seq[2]``), whose register hangs on a leaf of the register tree
47 ps behind its neighbours at FF.

The project's clock and cell checks give the same clock figures as run 07 (the tree did not
change), hold buffers 4.68% and SLVT 5.97%.

Detailed route of run 08 was still in its first pass at the end of the working session, so it has
no final marker count. Its progress against run 07's, from the router's own lines:

========================  ==========================  ==========================
first pass                run 07 (full capacity)      run 08 (reduced capacity)
========================  ==========================  ==========================
30% of the die            21 min, 11,331 markers      16 min, 5,526 markers
50% of the die            38 min, 11,331 markers      29 min, 5,526 markers
60% of the die            60 min, 22,454 markers      46 min, 10,951 markers
========================  ==========================  ==========================

The reduced capacity halves the markers and shortens the pass by a quarter, but the stage is still
far slower than the 50 minutes reported for a flat block of this size. What was not run: the end of
detailed route, fill, GDS, SPEF, the hand-off views and the whole sign-off command.
