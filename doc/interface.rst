Yildun-OCC interface
====================

This is what you see at the ports and registers of ``yildun_occ``. The
labels themselves are defined in the specification (Yildun-OCC specification,
sections Classification to Output).

Ports
-----

Every port is on ``clk`` unless stated. Port budgets are in the specification's
limits and in the constraints.

==========================  =====  ======  ==================================================
Port                        Dir    Width   Function
==========================  =====  ======  ==================================================
``clk``                     in     1       core clock, 1.125 GHz
``cfg_clk``                 in     1       configuration clock, ``clk`` divided by two
``rst_n``                   in     1       core reset, active low, asynchronous assertion
``cfg_rst_n``               in     1       configuration reset, active low
``m_axi_arid``              out    2       0 for vector rows, 1 for luma tiles
``m_axi_araddr``            out    40      byte address, 32-byte aligned
``m_axi_arlen``             out    8       beats minus one: up to 15 for vectors, 7 for tiles
``m_axi_arvalid``           out    1
``m_axi_arready``           in     1
``m_axi_rid``               in     2       bit 1 is ignored
``m_axi_rdata``             in     256
``m_axi_rresp``             in     2       any value but OKAY sets ``STATUS.AXI_ERROR``
``m_axi_rlast``             in     1       not used; bursts are counted
``m_axi_rvalid``            in     1
``m_axi_rready``            out    1       low in the cycle after an accepted ID 0 beat, and in reset
``lbl_data``                out    32      16 labels, label x mod 16 in bits 2x+1 to 2x
``lbl_last``                out    1       last word of the frame
``lbl_valid``               out    1
``lbl_ready``               in     1
``pix_in``                  in     288     pass-through bus from the west neighbour
``pix_out``                 out    288     ``pix_in`` two ``clk`` cycles later, bit for bit
``s_axil_awaddr``           in     12      ``cfg_clk``
``s_axil_awvalid``          in     1       ``cfg_clk``
``s_axil_awready``          out    1       ``cfg_clk``
``s_axil_wdata``            in     32      ``cfg_clk``
``s_axil_wstrb``            in     4       ``cfg_clk``
``s_axil_wvalid``           in     1       ``cfg_clk``
``s_axil_wready``           out    1       ``cfg_clk``
``s_axil_bresp``            out    2       ``cfg_clk``, always OKAY
``s_axil_bvalid``           out    1       ``cfg_clk``
``s_axil_bready``           in     1       ``cfg_clk``
``s_axil_araddr``           in     12      ``cfg_clk``
``s_axil_arvalid``          in     1       ``cfg_clk``
``s_axil_arready``          out    1       ``cfg_clk``
``s_axil_rdata``            out    32      ``cfg_clk``
``s_axil_rresp``            out    2       ``cfg_clk``, always OKAY
``s_axil_rvalid``           out    1       ``cfg_clk``
``s_axil_rready``           in     1       ``cfg_clk``
``cfg_irq``                 out    1       ``cfg_clk``, ``STATUS.DONE`` and ``CTRL.IRQ_ENABLE``
``scan_en``                 in     1       0 in func mode
``test_mode``               in     1       0 in func mode, bypasses the reset synchronizers
``scan_in``                 in     32      one bit a chain
``scan_out``                out    32      one bit a chain, 0 while ``scan_en`` is 0
==========================  =====  ======  ==================================================

The AXI4 fields that never change are not ports. The chip ties ARSIZE to 5
(32 bytes), ARBURST to INCR, and ARLOCK, ARCACHE, ARPROT and ARQOS to 0. The
AXI4-Lite AWPROT and ARPROT are not used.

AXI4 read master
----------------

The master keeps up to 32 bursts outstanding, over both IDs together. Vector
rows are read in bursts of up to 16 beats (ID 0). Each luma tile is one
8-beat burst (ID 1). Beats of the two IDs may arrive in any interleaving.
Beats of one ID arrive in order, as AXI4 requires.

When vector and tile bursts are both waiting, tile bursts are issued first,
and a vector burst waits for at most 16 tile bursts. Once the first burst of
a vector row has been issued, the rest of the row is waiting, so at most 16
tile bursts are issued between two bursts of one row.

Out of reset, ``m_axi_rready`` is high except in the cycle after an accepted
ID 0 beat, when the beat's second row-buffer word is written.
``m_axi_rready`` and ``m_axi_arvalid`` are low in every cycle in which the
synchronized core reset is asserted, so no beat or request is transferred
from the third ``clk`` edge after ``rst_n`` falls until the reset ends. A
request that was waiting in the AR channel is withdrawn. ``m_axi_rready``
also stays low in the first cycle after the reset. An error response does
not stop the frame. The beat's data is used as returned and ``STATUS.AXI_ERROR`` is
set.

Label stream
------------

A word is transferred in a cycle where ``lbl_valid`` and ``lbl_ready`` are
both high. While ``lbl_valid`` is high and ``lbl_ready`` is low, ``lbl_data``
and ``lbl_last`` hold, and only a core reset withdraws the word (section
Around a core reset). A frame of H0 rows gives H0 x ceil(W0 / 16) words in
raster order, and no word is lost or repeated however ``lbl_ready`` behaves.

Registers
---------

The registers are on ``cfg_clk``. Addresses are byte offsets. An address that
is not listed reads 0 and ignores writes, with an OKAY response. ``wstrb``
selects the bytes written. Fields not listed read 0.

=======  ==================  ======  ===========  ==============================================
Offset   Name                Access  Reset        Fields
=======  ==================  ======  ===========  ==============================================
0x000    ID                  RO      0x4F430100   block identifier and version
0x004    CTRL                RW      0x00000000   bit 0 START (write 1 to start, reads 0),
                                                  bit 1 IRQ_ENABLE
0x008    STATUS              RO/W1C  0x00000000   bit 0 BUSY (RO), bit 1 DONE, bit 2 AXI_ERROR,
                                                  bit 3 START_IGNORED
0x00C    FRAME_SIZE          RW      0x00000000   bits 9:0 W0, bits 25:16 H0, in level-0 blocks
0x010    PHASE               RW      0x00000000   bits 5:0 p
0x014    ERROR_LIMIT         RW      0x00000000   bits 9:0 E
0x018    SAD_LIMIT           RW      0x00000000   bits 13:0 T
0x01C    STRIPE_X0           RW      0x00000000   bits 12:3 stripe offset in pixels, multiple of 8
0x020    FRAME_DIMS          RW      0x00000000   bits 13:0 FRAME_WIDTH, bits 29:16 FRAME_HEIGHT
0x030    VEC_BASE_L0_LO      RW      0x00000000   bits 31:9 of the level-0 base address
0x034    VEC_BASE_L0_HI      RW      0x00000000   bits 7:0 are address bits 39:32
0x038    VEC_PITCH_L0        RW      0x00000000   bits 23:9 row pitch in bytes
0x040    VEC_BASE_L1_LO      RW      0x00000000   as level 0
0x044    VEC_BASE_L1_HI      RW      0x00000000
0x048    VEC_PITCH_L1        RW      0x00000000
0x050    VEC_BASE_L2_LO      RW      0x00000000   as level 0
0x054    VEC_BASE_L2_HI      RW      0x00000000
0x058    VEC_PITCH_L2        RW      0x00000000
0x060    LUMA_BASE_A_LO      RW      0x00000000   bits 31:8 of frame A's luma base
0x064    LUMA_BASE_A_HI      RW      0x00000000   bits 7:0 are address bits 39:32
0x068    LUMA_BASE_B_LO      RW      0x00000000   bits 31:8 of frame B's luma base
0x06C    LUMA_BASE_B_HI      RW      0x00000000
0x070    LUMA_PITCH          RW      0x00000000   bits 23:8 bytes from one tile row to the next
0x080    CYCLES              RO      0x00000000   ``clk`` cycles from the edge that accepts the
                                                  start write (for a start kept through a core
                                                  reset, from the second ``clk`` edge after
                                                  ``rst_n`` rises) to the edge that transfers the
                                                  last label word, or so far
0x084    BAND_BLOCKS         RO      0x00000000   band blocks refined in the last frame
0x088    TILE_FETCHES        RO      0x00000000   tile bursts issued in the last frame
=======  ==================  ======  ===========  ==============================================

Starting a frame
  Write the configuration, then write 1 to ``CTRL.START``. The core copies
  every configuration register at the start, so writes during a frame take
  effect at the next one. ``STATUS.BUSY`` reads 1 from the start write's
  response until the last label word has been transferred. Then
  ``STATUS.DONE`` is set, and ``cfg_irq`` is high while ``DONE`` and
  ``IRQ_ENABLE`` are both 1. Write 1 to ``DONE`` to clear it.

Counters
  The three counters count on ``clk`` and are cleared at each start and by
  either reset. After a configuration reset during a frame they count the
  rest of the frame, ``CYCLES`` from the ``clk`` edge before the reset's
  synchronized release.

After a configuration reset
  A frame that was running goes on. ``STATUS.BUSY`` reads 1 until it ends,
  and a start written meanwhile is ignored and sets ``START_IGNORED``. The
  reset clears the status bits, and events up to its synchronized release,
  the second ``cfg_clk`` edge after ``cfg_rst_n`` rises, set none, except an
  error response accepted at the ``clk`` edge just before that edge, which
  sets ``AXI_ERROR``. A running
  frame whose last label word is transferred before that edge reads
  ``BUSY`` 0 afterwards and sets no ``DONE``. One whose last word is
  transferred at that edge or later sets ``DONE`` and, if enabled again,
  ``cfg_irq``. After a configuration reset, read ``BUSY``, not ``DONE``, to
  learn whether the frame has ended.

Around a core reset
  Because ``rst_n`` passes a two-flop synchronizer, the synchronized core
  reset begins at the second ``clk`` edge after ``rst_n`` falls and ends at
  the second ``clk`` edge after it rises. The slave's ready outputs are low
  from the first ``cfg_clk`` edge at which the synchronized core reset is
  seen until the first edge after it ends. A reset of ``clk`` alone abandons
  a running frame without setting ``DONE``.

  A frame whose last label word has been transferred sets ``DONE``, and
  every accepted error response sets ``AXI_ERROR``, also when the word or
  the response is transferred at the first or second ``clk`` edge after
  ``rst_n`` falls. You read both bits after the reset. ``lbl_valid``,
  ``m_axi_arvalid`` and ``m_axi_rready`` are low in every cycle in which
  the synchronized core reset is asserted, so no word, request or beat is
  transferred from the third edge on, and a last word that the reset kept
  back sets no ``DONE``.

  A start accepted at the first ``clk`` edge after ``rst_n`` falls is
  abandoned with the frame, so ``BUSY`` reads 0 afterwards and no ``DONE``
  follows. One accepted at a later edge, up to the one at which the ready
  outputs fall, is kept and runs once the reset ends, so ``BUSY`` stays 1 and
  ``DONE`` follows as for any other start. A configuration reset whose
  synchronized assertion, the second ``cfg_clk`` edge after ``cfg_rst_n``
  falls, comes no later than the end of the core reset drops the kept
  start. ``BUSY`` then reads 0 and no frame runs.

Where requests meet
-------------------

==========================================  ===========================================================
Case                                        Outcome
==========================================  ===========================================================
Start written while ``BUSY`` is 1           ignored, ``STATUS.START_IGNORED`` is set
Start written while ``clk``'s reset is on   not accepted: the slave's ready outputs are low
Start accepted at the first ``clk`` edge     abandoned with the frame, ``BUSY`` 0 afterwards
after ``rst_n`` falls
Start accepted at a later edge, up to the    kept, and run when the reset ends
one at which the ready outputs fall
W1C of ``AXI_ERROR`` during a frame          every later error response sets it again
Write and read of one register in the       the read returns the value from before the write
same ``cfg_clk`` cycle
W1C write in the cycle a status event       the event wins and the bit stays set
sets the same bit
AW and W channels                           a write is accepted when both are valid, in one cycle
Read and write channels together            both are accepted, each in its own order
ID 0 and ID 1 beats on the R channel        any interleaving is accepted
Work-list insert and pop in one cycle       both take place; an entry is never popped in the
                                            cycle it is inserted
Tile fill and aligner read of one cache     the fill is written; the refiner holds its next read for
                                            one cycle and loses no word
Label map: label output, refiner update,    fixed priority in that order; a request that loses waits,
band marker read, classifier write          and no label changes
==========================================  ===========================================================

Pass-through bus
----------------

``pix_out[k]`` equals ``pix_in[k]`` two rising edges of ``clk`` earlier, for
every bit k. The bus has no enable and no reset, so it carries data through
both resets. Bit 0 is the southernmost pin on the west and east edges, and the
bits rise northward.
