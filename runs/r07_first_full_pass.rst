===================================
Run 07: first full pass through GDS
===================================

We ran the flow from synthesis with the receive unit's gate fix towards GDS. It reached detailed
route, which was stopped (below). Figures are from the flow's own reports at the stage named, SS
setup and FF hold, unless a line says otherwise.

Receive gate enable
===================

Run 06 ended on the receive buffer's entry gates, whose enable was taken from ``link_rx_valid``
(400 ps input delay). The entry at the write pointer now takes the link's flit in every cycle while
it is empty, so its enable comes from flops alone. Bench, coverage and mutants passed unchanged.
Placed with ideal clocks, the receive paths left the worst list; the 12 failing endpoints are all
``link_tx_flit`` outputs, whose registers feed both the port and the replay macros' SEC-DED
encoders and are placed between the two.

.. code-block:: text

   clk_link  WNS    -50.4 ps  TNS     -206.5 ps  failing endpoints 12
   link_tx_flit[505] (output)            520.0  570.4  -50.4 (VIOLATED)

Clock tree
==========

The tree of run 06 was built from LVT buffers and started at a root buffer that the tree builder
places at the centre of the sinks. Traced on this placement, the clock pin reached the root only at
91 ps, because the port's BUFx4 driver charged the 83 um wire to it alone.

.. code-block:: text

   PORT clk_link
   clkbuf_0_clk_link/Y        BUFx12_ASAP7_75t_SL   91.3 ps    (root, 83 um from the pin)
   clkbuf_1_0_0_clk_link/Y    BUFx8_ASAP7_75t_SL   124.3 ps
   ...
   u_translate.u_gate_lookup.icg_clone10/GCLK      304.6 ps
   clkbuf_2_1__f_..._clone10/Y                     356.2 ps    (leaf)

===============================================  =========  ===========  =============
tree (same placement, SS, placement parasitics)  mean (ps)  spread (ps)  clk_mesh (ps)
===============================================  =========  ===========  =============
SLVT buffers, gate copies of 32                  356.6      62.5         253.3
and a BUFx16f at each clock pin, copies of 20    342.5      61.9         248.6
===============================================  =========  ===========  =============

The pin buffer took 14 ps off, less than the 50 ps we expected from the trace: the root now sits
behind one more buffer, and the wire delay stays. The tree of registers that the builder keeps apart
from the gate copies is five levels deep, and it is padded by four delay buffers to the gated
branches, which have two levels below each copy.

Skew schedule
=============

The offsets were set again from the group report of this placement (``cts_group_slack.txt``, ideal
clocks). An earlier reading of it took the first path group rather than the worst and gave 363 ps
into the loop registers. The late groups are applied although each takes the insertion delay past
350 ps, because they close the SRAM read paths.

.. code-block:: text

   group                kind    members   offset    target       low      high  result
   translation_sram     early         2    -30.0     312.5     319.2     323.5  within 15 ps
   replay_sram          early         5    -20.0     322.5     322.8     330.9  within 15 ps
   tracker_sram         early         4    -40.0     302.5     307.9     312.1  within 15 ps
   translation_capture  late        180     20.0     362.5     353.1     376.2  within 15 ps
   replay_capture       late        521     40.0     382.5     376.6     396.9  within 15 ps
   loop_registers       late       2224     20.0     362.5     356.4     387.5  off by 25.0 ps
   clk_link outside the groups: 12852 registers, latency 348.1 ps mean, 311.6 to 373.0 ps, skew 61.3 ps

The loop registers miss their landing because some members are already later than the target on
the balanced tree, and the skew stage only adds delay.

Repair and global route
=======================

.. code-block:: text

   repair stage, before        clk_link setup -298.1 ps (352), hold -51.4 ps (7063)
   repair stage, after         clk_link setup   -9.1 ps (2),   hold -30.4 ps (420)
   global route, before repair clk_link setup  -55.0 ps (153), hold -39.0 ps (952)
   global route, after repair  clk_link setup   -7.2 ps (30),  hold  -8.0 ps (126)
                               clk_mesh setup    0.0 ps,       hold  -0.3 ps (3)
   overflow 0 on M2 to M7; M7 0.87% used

Hold repair in the repair stage stopped at its buffer limit (RSZ-0060, 6,762 buffers, 10% of the
cells), and the global-route stage went on from there, 39 minutes in all. The setup paths left at
global route are clock-gate enables of the response unit's pending slots, which depend on
``host_rsp_ready`` (450 ps input delay) and reach gate copies whose clock comes about 50 ps before
their registers'.

The project's clock and cell checks on the global-route database (placement parasitics) passed all
but two items:

.. code-block:: text

   FAIL clk_link insertion: 396.8 ps at u_transmit.u_replay.replay_flit[80]$_DFF_P_/CLK, offsets included (limit 350)
   PASS clk_link skew outside the groups: 61.3 ps over 12852 sinks, 311.6 to 373.0 ps (limit 80)
   PASS clk_link port registers: 20.9 ps from their mean of 352.0 ps over 7147 registers (limit 25)
   PASS clk_mesh port registers: 14.1 ps from their mean of 248.6 ps over 1154 registers (limit 20)
   FAIL landing loop_registers: target +20.0 ps, worst member +39.4 ps, 19.4 ps away (limit 15)
   PASS clk_mesh insertion: 262.7 ps (limit 350)
   PASS hold buffers: 7835 cells, 571.17 um2, 4.70% of 12144.2 um2 of standard cells (limit under 8%)
   PASS slvt share: 4228 of 71194 cells, 5.94% (limit 28%)

A fourth and fifth tree were built on the same placement in scratch folders, to see whether the
builder's settings could take the latency down: gate copies of at most 12 sinks gave 345.1 ps mean
(spread 63.5 ps), and clusters of 30 sinks within 60 um gave 341.9 ps (spread 54.3 ps). Neither
moves the mean by the 40 ps that the late groups need, so the settings stay.

The scan shift simulation (``scripts/scan_shift_sim.py``) passed on the netlist written from the
global-route database: 32 chains, 17,035 flops, longest chain 564.

Logic checks on the global-route netlist
========================================

The sign-off command's logic and gate-level checks need no routing, so they were run on the
global-route database (``signoff run signoff/frq.toml -D stage=5_1_groute --only
size,equiv,rtl,structure,crossings,gatesim``). All passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  crossings    8 of 8 items passed, 142 s
   PASS  rtl          7 of 7 items passed, 980 s
   PASS  gatesim      22 of 22 items passed, 1104 s

Detailed route
==============

Detailed route started at 8 threads on the global-route database and was stopped after 92
minutes, at 80% of its first pass, with the marker count still rising:

.. code-block:: text

   Completing 30% with 11331 violations.   elapsed time = 00:21:27
   Completing 60% with 22454 violations.   elapsed time = 01:00:11
   Completing 80% with 28950 violations.   elapsed time = 01:32:10

A flat block of this size is reported to need about 50 minutes for the whole stage. The global
route report shows why: the resources of every layer were used at full track count ("Resource
Reduction 0.00%"), so the router placed its guides up to the last track in local spots, although the
average use of M2 was 31%, and the detailed router then had no room for pin access and spacing there.
The global-route stage now reduces the capacity of M2 by half, M3 by 40% and M4 to M7 by 20%, and the
run goes on from the global-route stage (run 08).

What was not run: fill, GDS, SPEF, the hand-off views and the whole sign-off command. None of the
routed, timing, power, IR, DRC or LVS figures exists for this run.
