Yildun-OCC integration notes
============================

These notes tell you what the chip must provide around each ``yildun_occ``
instance. Ports and registers are described in the Yildun-OCC interface
document, and the function in the Yildun-OCC specification.

Instances
---------

A 7,680-pixel frame uses two instances, each on one 3,840-pixel stripe. Set
``STRIPE_X0`` to 0 in the left instance and to 3,840 in the right one, and
give both the whole frame's ``FRAME_WIDTH`` and ``FRAME_HEIGHT``. Luma is
then read across the seam, and only the frame's own edges are clamped. A 4K
frame uses one instance with ``STRIPE_X0`` at 0.

Clocks and resets
-----------------

``cfg_clk`` must be the synchronous divide-by-two of ``clk``, with each of its
rising edges aligned with a rising edge of ``clk`` at the block's pins. Every
path between the two clocks is timed as an ordinary single-cycle path, so
the two clocks must reach the block's pins with the same phase. The block
balances its own two trees to each other from those pins.

Assert ``rst_n`` and ``cfg_rst_n`` asynchronously, for at least three cycles
of the clock concerned, with the clock running. Reset the interconnect port
that serves ``m_axi_*`` with ``rst_n``, so that no read data is outstanding
after a core reset.

AXI4 read master
----------------

Tie the AXI4 fields that are not ports:

==========  =============
Field       Value
==========  =============
ARSIZE      5 (32 bytes)
ARBURST     1 (INCR)
ARLOCK      0
ARCACHE     0
ARPROT      0
ARQOS       0
==========  =============

The master uses IDs 0 and 1 and keeps up to 32 bursts outstanding, so the
interconnect port must accept 32 outstanding reads. Vector bases and pitches
are multiples of 512 bytes, luma bases and pitch multiples of 256 bytes, so
no burst crosses a 4 KB boundary.

Pass-through bus
----------------

``pix_in`` enters on the west edge and ``pix_out`` leaves on the east edge, at
the same heights, with bit 0 southernmost and the bits rising northward, in
the order of the neighbouring blocks' pins. The bus has exactly two register
stages on ``clk`` inside the block, with no enable and no reset. The top
level counts these two cycles in its latency.

Edges
-----

==================================================  ===================
Ports                                               Edge
==================================================  ===================
``m_axi_*``                                         north, over the
                                                    fetcher
``lbl_*``, ``pix_out``                              east
``pix_in``                                          west
``s_axil_*``, ``cfg_irq``, ``scan_*``,
``test_mode``                                       south
``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``      south, at the centre
==================================================  ===================

Signal pins are on M4 (east and west edges) and M5 (north and south edges).

Routing layers and power
------------------------

The block routes signals on M2 to M7 and leaves M8 and M9 to the chip's power
grid. Its grid has M1 and M2 rails, M5 and M6 straps and M7 straps, and its
supply pins are the M7 straps, 0.544 um wide at a 10.8 um pitch. The chip's
M8 straps feed the block where they cross those M7 straps. The block's
share of the static drop is 1.5% of the supply, from those crossings down
to the cells, and the chip's M8 and M9 grid and bumps take the other 1.5%.
The M8 strap pitch that the block needs follows from the block's first
static drop analysis, which has not been run yet.

Scan
----

There are 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, each within
one clock domain and at most 800 flops long, shifted at up to 250 MHz with
``scan_en`` and ``test_mode`` at 1 and one test clock on both clock ports.
``scan_out`` is 0 while ``scan_en`` is 0. ``test_mode`` bypasses the reset
synchronizers, so the resets are driven directly from ``rst_n`` and
``cfg_rst_n`` in test.
