============================
Tolosa-FRQ integration notes
============================

Tolosa-FRQ sits between the host side of a fabric adapter and its link layer, one block
per x16 port, so an adapter with two ports holds two. It is delivered as one hardened
block (``frq``) on ASAP7, with GDS, LEF, Liberty, netlist, SPEF and one SDC per mode.
The port behaviour is fixed in the Tolosa-FRQ interface note. These notes list what the
chip around the block must provide and what it may not expect.

Clocks and resets
=================

============ =========== ==================================================================
port         frequency   to provide
============ =========== ==================================================================
clk_link     1.000 GHz   the link PLL's clock, the same clock as the link layer's and the host channel's
clk_mesh     1.200 GHz   the neighbouring mesh's clock, the same one as the mesh stages on either side
clk_ring     200 MHz     the register ring's clock
============ =========== ==================================================================

- The three clocks may be asynchronous to each other. The block has its own
  synchronizers for the only crossing, between the ring node and its registers.
- Inside the block the limits are 350 ps of insertion delay on ``clk_link``, offsets
  included, 350 ps of insertion and 80 ps of skew on ``clk_mesh`` to match the
  neighbours' mesh stages, and port registers within 25 ps of their mean arrival on
  ``clk_link`` and 20 ps on ``clk_mesh``. Run 39, the last whole run, measured the figures
  below on its final database's extracted wires at SS (``make checks``): the ``clk_link``
  insertion is over its limit, and the port registers and every ``clk_mesh`` figure are within
  theirs.

  ========================================= ======== ======== ======
  figure                                    limit    measured run
  ========================================= ======== ======== ======
  ``clk_link`` insertion, offsets included  350 ps   410.1 ps 39
  ``clk_link`` port registers from mean     25 ps    23.6 ps  39
  ``clk_mesh`` insertion                    350 ps   257.7 ps 39
  ``clk_mesh`` skew                         80 ps    20.4 ps  39
  ``clk_mesh`` port registers from mean     20 ps    15.2 ps  39
  ========================================= ======== ======== ======

- Each reset is active low, may be asynchronous to its clock, and must be held low for
  at least 4 cycles of its clock. The block synchronizes it in its own domain.
- At power-up all three resets must be held low together for at least 4 ``clk_ring``
  cycles (20 ns).
- ``rst_link_n`` must be the adapter's link-down reset, asserted together with the link
  layer's reset and seen by the host adapter. The remote component must discard the
  requests outstanding at that moment. The block then gives no response for them.
- After ``rst_link_n`` rises, the block sweeps its translation cache. The host must wait
  for ``host_req_ready``, which rises within 300 cycles.
- A reset of one domain leaves the other two running, so each may be asserted alone.

Port timing
===========

Budgets count from the mean clock arrival at the block's port registers. The limits on
their spread around that mean, and the spread measured, are given under Clocks and
resets. The outside delays below are what the chip may use. Every input may also change
right after the edge (minimum delay 0), and every output is assumed to drive a
BUFx4_ASAP7_75t_R input with 5 fF, and to be driven by a BUFx4_ASAP7_75t_R.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - interface
     - clock
     - input
     - output
   * - ``host_req_``, ``host_rsp_``, ``walk_``
     - clk_link
     - 450 ps
     - 450 ps
   * - ``link_tx_``, ``link_ack_``, ``link_replay_``, ``link_rx_``
     - clk_link
     - 400 ps
     - 450 ps
   * - ``mesh_in_``, ``mesh_out_``
     - clk_mesh
     - 420 ps
     - 420 ps
   * - ``ring_``
     - clk_ring
     - 2.0 ns
     - 2.0 ns
   * - every port in the ``shift`` mode
     - each at 10 ns
     - 3.0 ns
     - 3.0 ns

Host-side pins are on the west edge, link-side pins on the east edge, the mesh bus
enters south and leaves north in the middle, the ring and ``clk_ring`` are in the
north-west corner, and the test ports in the north-east corner. West and east pins use
M4 and M6, north and south pins M5 and M7. The block routes signals on M1 to M7, and
M8 and M9 over it carry its power grid.

Link layer
==========

The link layer must:

- take every flit that the block sends, with no ready signal
- give transmit credits on ``link_tx_credit`` (one per cycle at 1), none before the
  fourth ``clk_link`` edge after reset, and return exactly one credit for each sequence
  number that it receives, never one for a flit that it discarded and will receive again
  by replay
- be able to grant at least 5 transmit credits, because a group of four writes starts
  only with 5 and the transmitter otherwise stops for good
- acknowledge cumulatively on ``link_ack_``, and ask for a replay on ``link_replay_``
  only from a sequence number that it has not acknowledged
- drop a replayed flit whose sequence number it has already acknowledged, which the
  block sends when an acknowledge passes the position of a running replay
- send receive flits only against the block's ``link_rx_credit`` pulses, one flit per
  credit (the block gives 8 after reset), and put the tag and status of a read on
  ``link_rx_tag`` and ``link_rx_status`` beside its data flit
- deliver exactly one completion for each request, and none after its own reset for a
  request sent before it
- turn a receive credit into a flit within 4 cycles where the full receive rate is
  wanted, since the block returns credits within 4 cycles and has 8 buffer entries

A write and a later read of the same line are ordered by the block. The link and fabric
may reorder anything else, including two reads of one line and a read followed by a
write of one line.

The round trip between ``link_tx`` and ``link_rx`` limits the write rate. Writes in
flight are limited to WINDOW_DEPTH, and a window entry lives the round trip plus
8 cycles, so sustained writes stay at or below WINDOW_DEPTH / (round trip + 8) per
cycle. At depth 64 a read, read, write mix falls below one request per cycle for a
round trip beyond about 184 cycles, to about 747 requests per 1000 cycles at 249.

Table walker
============

The walker must take requests on ``walk_req_`` (valid held until ready) and answer each
one exactly once, at the earliest in the cycle after the transfer, with a one-cycle
``walk_rsp_valid`` and the request's region on ``walk_rsp_region``. The block has at most
one walk pending. An answer with mapped = 0 is turned into an error response to the
host, and an answer for another region, or after a link reset, is dropped, so the walker
needs no reset of its own with the block. When the adapter's translation table changes,
software writes ``CONTROL.FLUSH`` over the ring to empty the block's cache.

Host
====

The host matches responses to requests by ``host_id``, because responses leave in
completion order. A host that reads a line and then writes it must wait for the read's
response if it needs the old data, since the block and the fabric leave that order
free. A write to a line followed by a read of it returns the written data.

Register ring
=============

Each block takes the register ring's packets on ``ring_in_`` and forwards those not
addressed to it on ``ring_out_`` one ``clk_ring`` cycle later. The parameter RING_NODE
(6 bits, default 1) sets the node number that the block answers to, and the two blocks
of an adapter must get different numbers. A ring master must expect a busy answer when
it sends a second request to a block before the first has been answered, and no answer
at all for an access cut off by a ring reset, so it needs a time-out of its own.

Mesh bus
========

The block passes ``mesh_in_`` to ``mesh_out_`` through exactly two ``clk_mesh`` register
stages, so the neighbour sees a latency of two cycles. ``mesh_out_data`` has no meaning
while ``mesh_out_valid`` is 0. ``rst_mesh_n`` clears the valid bits alone.

Test
====

In the ``func`` mode ``test_mode`` and ``scan_en`` must be tied to 0, and ``scan_out``
carries no information. In the ``shift`` mode ``test_mode`` is 1, ``scan_en`` is a timed
input, and every clock runs at 100 MHz. With ``test_mode`` at 1 the reset ports drive the
domain resets directly. The block has 32 scan chains, 28 on ``clk_link``, 3 on
``clk_mesh`` and 1 on ``clk_ring``, each on ``scan_in[i]`` and ``scan_out[i]``, with no
chain crossing domains. The longest chain holds about 570 flops. The chain map is
written by the flow.

Power
=====

The block is fed on M9 at bump sites on a 50 µm pitch for each net, VDD and VSS offset
by 25 µm, each a 16 µm pad. Its static IR drop is held within 2% per rail from those
points, so the chip's own drop up to the pads is outside the block's budget and adds to
it. The drop is analysed with 3 mW for each 256x64 and 128x64 macro and 5 mW for each
256x128 macro (35 mW for the nine, an estimate, because the macro models carry no
power), with the cells at the sustained workload's activity.

What the block does not do
==========================

- It keeps no coherence state and orders only a read or write behind an earlier write
  of the same line.
- It neither times out nor retries a walk, a completion or a ring access.
- It detects translation errors by parity and treats them as misses. It does not
  correct them, and it does not protect the receive buffer.
- It recovers from an uncorrectable replay-buffer error only by a link reset.
- It removes translations only all at once, by ``CONTROL.FLUSH``.
- It checks received flits for nothing beyond their valid bits and tags, and drops a
  completion for a tag that it does not hold.
- It generates no clocks, has no power gating, and has no boundary scan or scan
  compression.
