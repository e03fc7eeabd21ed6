==============================================================
Run 26: transmit flit registers placed under the replay macros
==============================================================

Run 23 lost setup on the paths between the replay macros and the replay flit registers, which
the placer put at a median x of 100.9 um, west of the corridor, 150 um from their
``link_tx_flit`` ports and 50 to 130 um from the macros (see "Run 23: the whole flow rebuilt with
hold chains at global route"). Run 26 tried two ways of keeping the 512 replay flit registers and
the 512 ``link_tx_flit`` registers under the replay macros, east of the corridor, from run 23's
floorplan database (``2_5_pdn.odb``, copied), on 8 and then 5 threads while run 25's router held
the other cores. Both were judged at placement and global route; neither was routed.

Placement regions
=================

Two exclusive regions, one box each (bits 0 to 255 between the corridor and the check macro, at
the mouth of the channel of slots 0 and 1; bits 256 to 511 east of the check macro, at the mouth
of the channel of slots 2 and 3), held the registers and the SEC-DED decode between the macros and
the replay flit registers (the fan-in of their data inputs up to the macros: 2,551 cells,
345.2 um2) during both global placements, at a density of 0.50.

* A first try with both boxes in one region stopped in global placement (GPL-0307, divergence):
  the placer sizes a region by the bounding box of its boxes, which took in the check macro.
* With a region for each box the placer counted the corridor's soft blockage (5,401.9 um2)
  against each region of about 830 um2, gave each a negative target density, and diverged again.
  The placer marks the sites of every blockage in the core for each region, not only those inside
  it.
* With the corridor turned into an exclusive region of its own (one filler cell as its member),
  both placements ended, but the placed wire length nearly doubled:

=================================  ==================  ==================
global placement                   run 26, regions     run 23
=================================  ==================  ==================
first placement, HPWL              1.037e6 um (1,933   7.46e5 um (877
                                   iterations)         iterations)
timing-driven placement, HPWL      1.547e6 um (5,191   7.93e5 um (2,330
                                   iterations)         iterations)
placement stage setup, SS          -248.3 ps (293)     -51.5 ps (14)
=================================  ==================  ==================

A global route of that placement (3 congestion iterations, the flow's layer capacities) read
2.08e6 um of wire and 180,545 overflowed resources, and the placement stage's own congestion
estimate had not ended after 34 minutes. The regions were dropped.

Registers fixed by script
=========================

The second way places the 1,024 registers by script before the first global placement, bit by
bit (each replay flit register beside the ``link_tx_flit`` register that it feeds), one register
in every other slot of a row from the top of each box down, clear of the tap cells, and holds them
fixed (FIRM) through both global placements, so that the decode, the SEC-DED encode and the
payload select are placed around them; they are released before legalization. Bits 0 to 255 took
x = 146.88 to 169.56 um, y = 58.32 to 75.60 um, and bits 256 to 511 x = 190.60 to 232.20 um,
y = 66.15 to 75.60 um. The flow keeps this as ``FLOW_TRANSMIT_PLACE=1`` (default 0).

=========================================  ==================================  ==================================
figure                                     run 26, registers fixed             run 23
=========================================  ==================================  ==================================
first placement, HPWL                      8.13e5 um (1,162 iterations)        7.46e5 um (877 iterations)
legalized HPWL                             8.61e5 um                           8.01e5 um
placement stage setup, SS                  met                                 -51.5 ps (14 endpoints)
placement congestion estimate              no overflow, 1.074e6 um             no overflow, 1.002e6 um
skew stage, clk_link outside the groups    mean 366.9 ps, spread 63.8 ps       mean 346.2 ps, spread 47.4 ps
repair stage, setup and hold               setup met, hold -26.6 ps (417)      setup met, hold -32.6 ps (274)
global route, first whole route            overflow 1 after 30 extra           no overflow after 12,
                                           iterations (GRT-0116, the stage     1.192e6 um
                                           stops), 1.402e6 um
=========================================  ==================================  ==================================

Where the first global route overflows was read from a global route of the placed database (3
congestion iterations, the flow's capacities): 953 global cells overflow, all but 3 of them
horizontally, and 10-um squares at x = 90 to 110 um, y = 0 to 50 um hold nearly all of them (up to
215 a square), beside the tracker macros (x = 94.2 to 102.5 um, y = 4.3 to 74.6 um) and the mesh
stage 1 block at the corridor's south end. The placement of run 23 read 86 overflowed cells in the
same route. With the flit registers east of the corridor, the 512 payload bits from the packer
(west of the corridor) cross to them low on the die, where the tracker macros leave only M6 for
horizontal wires over them. The tree also grew 20 ps deeper with the registers at the east edge
of the core, against an insertion limit that the tree already misses.

What it decided
===============

Registers fixed under the replay macros meet setup at placement, where run 23's free placement
missed by 51.5 ps, but the first global route cannot clear the crossing of their payload past
the tracker macros, so the flow keeps the free placement (``FLOW_TRANSMIT_PLACE=0``). The next
forms to judge at global route are registers placed where the payload crosses north of the
tracker macros (for example at y = 80 um and above, beside slot 0), or the tracker macros moved
out of the crossing; neither was tried.
