=========================================================
Run 29: transmit flit registers placed in the corridor
=========================================================

Run 26 placed the 512 replay flit registers and the 512 ``link_tx_flit`` registers under the
replay macros and met setup at placement, but its first global route overflowed where the
packer's payload crossed east below the tracker macros' top edge (y = 74.6 um); see "Run 26:
transmit flit registers placed under the replay macros". Run 29 placed the same registers by the
same script in the corridor instead, north of that edge: ``FLOW_TRANSMIT_PLACE=2`` puts bits 0 to
255 and then 256 to 511, each replay flit register beside the ``link_tx_flit`` register that it
feeds, in every other slot of the corridor's rows from y = 100 um down, held fixed through both
global placements and released before legalization. They took x = 105.71 to 143.71 um,
y = 79.92 to 100.00 um: 20 to 60 um from the mouths of the replay channels (y = 77.8 um) and
about 100 um from their ports on the east edge.

It started from run 27's floorplan database (``2_5_pdn.odb``, copied; flow of commit 1e49d4a with
this option added) and ran the stages' own scripts on 4 threads in a folder of its own while run
27's router held 10 cores:

.. code-block:: text

   FLOW_BUILD=<folder>/flow FLOW_TRANSMIT_PLACE=2 openroad -threads 4 flow/<stage>.tcl
   (place, cts, skew, repair, groute)

=========================================  ==================================  ==================================
figure                                     run 29, registers in the corridor   run 27, free placement
=========================================  ==================================  ==================================
legalized HPWL                             8.39e5 um (8.32e5 after mirroring)  8.07e5 um (8.00e5)
placement congestion estimate              no overflow, 1.052e6 um             no overflow, 1.002e6 um
placement stage setup, SS                  -21.8 ps (1 endpoint)               -44.1 ps (13, TNS -167.1)
skew stage, clk_link balanced              mean 339.2 ps, spread 47.6 ps       mean 364.4 ps, spread 79.5 ps
skew stage, clk_link port registers        mean 337.5 ps, spread 34.9 ps       mean 369.3 ps, spread 37.0 ps
repair stage, setup and hold               setup met (clk_mesh -0.9 ps at 1),  setup -6.6 ps (1), hold -31.6 ps
                                           hold -22.2 ps (250)                 (435)
repair stage, area                         11,964.0 um2, hold buffers 4.09%    12,162.0 um2, hold buffers 4.07%
global route, first whole route            not ended after 2 h 3 min, stopped  no overflow after 16 extra
                                                                               iterations, 11 min 44 s
=========================================  ==================================  ==================================

The stage's first global route (30 congestion iterations, the flow's layer capacities) had not
ended after 2 h 3 min on 4 threads; on the way it took the non-default rule off clock nets to
ease congestion (GRT-0273 on ``clknet_0_clk_link`` and others), and it was stopped. A global route
of the repaired database with 3 congestion iterations (a scratch session, the flow's capacities
and layers) ended in 7 min 27 s with 1,405 overflowed resources (914 on M6, 303 on M4, 113 on M2)
in 1,020 congested global cells, and 1.257e6 um of wire. In 10-um squares the congested cells lie
where run 26's did: x = 90 to 110 um, y = 10 to 60 um held 574 of them (up to 124 a square),
beside the tracker macros (x = 94.2 to 102.5 um, y = 4.3 to 74.6 um), and x = 100 to 110 um,
y = 70 to 100 um, at the registers' west edge, held 180 more. Of the 200 nets that appear most in
the first area, 102 join only cells outside the units' hierarchy (repair and scan-enable
buffers), 62 reach the response unit, and 40 the transmit unit.

What it decided
===============

Registers in the corridor met setup at placement nearly (-21.8 ps at one endpoint) and gave the
tightest clk_link tree of any run at the skew stage, but the first global route overflowed as in
run 26, at the same place. Moving the registers north of the tracker macros' top edge did not move
the overflow, so run 26's reading, that the payload's crossing below that edge caused it, does not
hold alone: nets of the response unit, whose data run west to the host response ports past the
tracker macros, share those squares. The default stays the free placement
(``FLOW_TRANSMIT_PLACE=0``); the option stays for the next try, which needs the crossing beside
the tracker macros widened (the macros moved, or a channel left between them) before the
registers are moved.
