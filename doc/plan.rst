Yildun-OCC specification
========================

Yildun-OCC labels every 8x8 block of one vertical stripe of a video frame as
none, covering, uncovering or ambiguous, for the motion-compensated
interpolator of a frame-rate converter. It reads a three-level pyramid of
motion-vector records and two luma frames over an AXI4 read master, classifies
each level from a 3x3 neighbourhood of vector records, refines the blocks
along label boundaries by comparing luma along four candidate vectors, and
streams the finest-level labels to the interpolator. A chip carries two
instances, one per half of an 8K frame. 4K content uses one.

The block is a flat hard macro in ASAP7 with nine SRAM macros. Its top-level
module and sign-off level are both named ``yildun_occ``.

Terms used here:

* *Frame A* is the earlier source frame and *frame B* the later one. The
  interpolated frame lies at phase p/64 after frame A, with p from 0 to 63.
* *Level 0* is the finest level (8x8-pixel blocks), level 1 has 16x16-pixel
  blocks and level 2 has 32x32-pixel blocks.
* A vector of level L is in half-pel units of that level's pixel grid, so one
  unit of a level-1 vector is one full-resolution pixel.
* rhaz(v, n) is v / 2\ :sup:`n` rounded half away from zero:
  sign(v) x floor((\|v\| + 2\ :sup:`n-1`) / 2\ :sup:`n`).

Frame geometry
--------------

The stripe is W0 blocks wide and H0 blocks high at level 0, set in
``FRAME_SIZE``. Width and height are whole multiples of 8 pixels, with
4 <= W0 <= 512 and 4 <= H0 <= 540. The coarser levels are rounded up:

========  ====================  =====================
Level     Width in blocks       Height in blocks
========  ====================  =====================
0         W0                    H0
1         W1 = ceil(W0 / 2)     H1 = ceil(H0 / 2)
2         W2 = ceil(W1 / 2)     H2 = ceil(H1 / 2)
========  ====================  =====================

A 3,840 x 2,160 frame therefore has 270, 135 and 68 block rows. The parent of
block (x, y) of level L is block (x >> 1, y >> 1) of level L+1, which always
exists.

The stripe starts ``STRIPE_X0`` pixels from the left edge of the whole frame,
whose size is ``FRAME_WIDTH`` x ``FRAME_HEIGHT`` pixels. Vectors are read only
inside the stripe. Luma is read from the whole frame, so blocks at the seam
between the two stripes of an 8K frame compare the real pixels on the other
side of the seam.

Vector records
--------------

Each 8x8 block of each level has a 64-bit record:

=========  =====================================================
Bits       Field
=========  =====================================================
10:0       forward vector x, two's complement, half-pel
21:11      forward vector y
32:22      backward vector x
43:33      backward vector y
53:44      forward match error, unsigned, saturated
63:54      backward match error
=========  =====================================================

The forward vector f carries a point of frame A to frame B. The backward
vector b carries a point of frame B to frame A. Row y of level L starts at
byte address ``VEC_BASE_L`` + y x ``VEC_PITCH_L``. Record x of the row is at
byte offset 8x, so one 256-bit beat holds four records with record x in bits
64(x mod 4)+63 to 64(x mod 4). Bases and pitches are multiples of 512 bytes,
so no burst of up to 16 beats crosses a 4 KB boundary.

Luma
----

Each source frame is stored as 16-bit samples, 10 bits used (bits 9 to 0), in
tiles of 16 x 8 pixels. Tile (tx, ty) starts at byte ``LUMA_BASE_A`` (or
``_B``) + ty x ``LUMA_PITCH`` + 256 tx, and holds its 8 rows in turn, one
32-byte row a beat, with pixel k of the row in bits 16k+15 to 16k. Bases and
the pitch are multiples of 256 bytes. The block keeps bits 9 to 2 of each
sample, so every luma value below is 8 bits.

Classification
--------------

Every block of every level is classified from the 3x3 neighbourhood of
records around it, at the phase p.

Neighbourhood
  Neighbour (i, j), with i and j in {-1, 0, 1}, is the record at column
  x+i and row y+j of the same level, each coordinate clamped to the level's
  width and height. At an edge the edge record therefore stands in for the
  missing one, but keeps the nominal offset (i, j).

Projection
  For each neighbour n, with forward vector f\ :sub:`n` and backward vector
  b\ :sub:`n`, each component is projected:

  * forward: pf = rhaz(f x p, 6)
  * backward: pb = rhaz(b x (64 - p), 6)

Hit tests
  The neighbour's forward projection hits the centre block when both
  -8 <= 16i + pf\ :sub:`x` < 8 and -8 <= 16j + pf\ :sub:`y` < 8. The same test
  on pb gives a backward hit. HF is true when any of the nine neighbours,
  the centre included, hits forward, and HB when any hits backward.

Label
  With fe and be the centre record's match errors and E the register
  ``ERROR_LIMIT``:

  =====  =====  ====================================================
  HF     HB     Label
  =====  =====  ====================================================
  1      1      none if max(fe, be) <= E, else uncovering if fe > be,
                covering if be > fe, ambiguous if fe = be
  1      0      covering
  0      1      uncovering
  0      0      ambiguous
  =====  =====  ====================================================

Level 2 labels are final as classified.

Band marking
------------

At levels 1 and 0 the classified labels of the coarser level are first
carried down. The upsampled label U(x, y) of level L is the final label of its
parent at level L+1. Block (x, y) of level L is a *band block* when some
neighbour (x+i, y+j), with i and j in {-1, 0, 1} and inside the level, has
U(x+i, y+j) different from U(x, y). This marks one block on each side of every
change in the upsampled labels. Neighbours outside the level are ignored.

A block that is not a band block keeps its classified label. A band block gets
the refined label below.

Candidates
----------

A band block carries four candidate vectors, taken from its own 3x3
neighbourhood:

===  ===========================================================
k    Candidate
===  ===========================================================
0    forward vector of the block
1    backward vector of the block, negated
2    forward vector of the farthest neighbour
3    backward vector of the farthest neighbour, negated
===  ===========================================================

Negation saturates, so -1024 becomes 1023. The farthest neighbour is the one
of the eight neighbours (the centre excluded, edges clamped as above) with the
largest \|f\ :sub:`n,x` - f\ :sub:`x`\| + \|f\ :sub:`n,y` - f\ :sub:`y`\|.
On a tie the first in the order (-1,-1), (0,-1), (1,-1), (-1,0), (1,0),
(-1,1), (0,1), (1,1) wins, as (i, j).

Refinement
----------

Each candidate c of a band block of level L is compared on full-resolution
luma.

Origin
  The block origin O in full-resolution pixels, counted from the left edge of
  the frame, is (X0 + 8x, 8y) at level 0 and (X0 + 16x + 4, 16y + 4) at level
  1, where X0 is ``STRIPE_X0``. A level-1 block is sampled by the 8x8 pixels at
  its centre.

Displacement
  The candidate is scaled to full-resolution half-pels, c' = c x 2\ :sup:`L`,
  and split at the phase into whole pixels:

  * dA = rhaz(c' x p, 7)
  * dB = rhaz(c' x (64 - p), 7)

  The block is compared at A = O - dA in frame A and at B = O + dB in frame B.
  Each origin is then clamped to the frame, to 0 <= x <= ``FRAME_WIDTH`` - 8
  and 0 <= y <= ``FRAME_HEIGHT`` - 8, which moves a block that leaves the
  frame the least distance that puts it back inside.

Match error
  SAD\ :sub:`k` is the sum over r and s from 0 to 7 of
  \|A(A\ :sub:`x` + s, A\ :sub:`y` + r) - B(B\ :sub:`x` + s, B\ :sub:`y` + r)\|
  on 8-bit luma, at most 16,320.

Decision
  With S the smallest SAD\ :sub:`k` and T the register ``SAD_LIMIT``, the
  refined label is none if S <= T. Otherwise it is the classified label if
  that is covering or uncovering, and ambiguous if it is none or ambiguous.

The refined labels of level 1 are final labels of level 1, and so they feed
band marking at level 0.

Output
------

Final level-0 labels leave on the label stream in raster order, one row after
another. Each row takes ceil(W0 / 16) words. Label x of the row is in bits
2(x mod 16)+1 to 2(x mod 16) of word x / 16, and fields past the end of the
row are 0. ``lbl_last`` marks the last word of the frame. Label codes are
0 none, 1 covering, 2 uncovering and 3 ambiguous.

Processing order
----------------

The labels above do not depend on the order of work. The block works in row
groups so that each coarser level stays one row ahead of the level that it
feeds, and level-0 rows leave in order. Group g, from 0 on, runs these row
tasks in turn, leaving out any row outside its level:

#. level 2 row 0, in group 0 only
#. level 2 row g+1
#. level 1 rows 2g and 2g+1
#. level 0 rows 4g-2, 4g-1, 4g and 4g+1

Groups go on until every level-0 row has run. A row task of level L < 2 starts
only when every level L+1 row that its band marking reads is final. For a
level-1 row this is true by the order. A level-0 row waits until the band
blocks of the level-1 rows that it reads have been refined.

Work is the same whatever the width, so the 160-line workload and a 2,160-line
4K frame run the same schedule, and the last group simply has fewer rows.

Units and data flow
-------------------

The number of classifier lanes is the parameter ``LANES`` of ``yildun_occ``.
It was planned at two, at about 49,000 cells in all, and was set after the
first synthesis to the value whose cell count lies nearest that figure. The
first flat synthesis gave 84,336 cells with two lanes and 66,949 with one, so
``LANES`` is 1. With one lane the classifier still labels a block a cycle,
far above the refiner's rate, and the one-frame workload run of that
synthesis measured 9.95 cycles a block against 9.89 with two. The estimates
of the plan are corrected below from the hierarchical synthesis of the same
RTL with two lanes (cells after mapping, with flip-flops):

================  ===========  ==================  =======================
Unit              Planned      Synthesized         Main reason
================  ===========  ==================  =======================
Fetcher           12,000       33,456 (9,833 ff)   work list of 32 entries
                                                   with candidates and slot
                                                   masks, tags, fill FIFOs
Classifier        2 x 10,000   31,341 (5,767 ff)   window and band marker
                                                   stay when a lane goes;
                                                   one lane is about 13,900
Refiner           8,000        12,140 (1,181 ff)   two 16-way aligners and
                                                   the origin arithmetic
Configuration     2,000        2,684 and 1,358     frame control holds the
                                                   copied configuration
Label output      2,000        1,647
Label map         2,500        403                 band marking sits in the
                                                   classifier
Pass-through      1,300        1,152
Global stall      300          33
Wrappers          400          84
================  ===========  ==================  =======================

================  ==========================================================
Unit              Function
================  ==========================================================
Configuration     AXI4-Lite slave, registers, counters and ``cfg_irq``, on
                  ``cfg_clk``
Frame control     start and done between the clock domains, configuration
                  copy, cycle counter
Fetcher           AXI4 read master, row schedule, vector row fetch into the
                  row buffers, tile tags, tile fetch into the tile caches,
                  band work list, tile-miss condition
Row buffers       four 256x128 macros in a ring, two records a word
Classifier        3x3 window over three row buffers, ``LANES`` lanes that
                  classify one block a cycle each, candidates
Label map         one 256x64 macro, 32 labels a word, shared by the
                  classifier, band marker, refiner and label output
Band marker       upsampling from the label map and band marking; hands band
                  blocks to the work list
Refiner           four 64x256 tile caches, 16-lane aligner, 16 absolute
                  differences a cycle, decision, label update
Label output      raster-order assembly from the label map, output FIFO
Global stall      copies of the registered tile-miss and output-almost-full
                  conditions
Pass-through      two register stages on the 288-bit pixel bus
================  ==========================================================

Row buffers
~~~~~~~~~~~

A row buffer word holds records 2w (bits 63 to 0) and 2w+1 (bits 127 to 64)
of one row, so a 512-block row fills 256 words. The ring holds rows y-1, y
and y+1 of the row task being classified while the fourth buffer fills. A
change of level refills the ring. Each 256-bit vector beat carries two row
buffer words. An accepted beat is first registered, so the first word is
written in the cycle after acceptance and the second in the cycle after that
from a 128-bit register. Outside the core reset, ``m_axi_rready`` is low only
in the cycle after an accepted ID 0 beat, so no beat is accepted while the
first word is written and the next beat's first word cannot collide with the
second. This is the only reason it is ever low outside the core reset.

Label map
~~~~~~~~~

The 256 words form 16 row slots of 16 words. Label x of a row is in bits
2(x mod 32)+1 to 2(x mod 32) of word x / 32 of its slot:

========  ===============  =========================================
Level     Slots            Slot of row y
========  ===============  =========================================
2         0 to 3           y mod 4
1         4 to 7           4 + (y mod 4)
0         8 to 15          8 + (y mod 8)
========  ===============  =========================================

The classifier writes a row's labels a word at a time. A word that holds
band blocks is read and written back in the next cycle with the band fields
kept, because the refiner may already have written some of them while the
word was filling. No update can be granted between that read and write. A
band field holds the classified label until its refined label lands, and no
reader looks at it before then.

By the processing order, a level-1 row task reads level-2 rows up to one
ahead and one behind, and a level-0 row task reads four level-1 rows, so
four slots a level suffice above level 0. A level-0 row task waits until the
row eight below it has left on the label stream.

Tile caches
~~~~~~~~~~~

There are four caches: frame A even tile columns, frame A odd, frame B even,
frame B odd. Each holds 16 tile slots of 4 words. Word w of slot s, at address
4s + w, holds rows 2w (bits 127 to 0) and 2w+1 (bits 255 to 128) of the tile,
with pixel k of a row in bits 8k+7 to 8k of its half. A displaced 8x8 block
spans at most two tile columns, one even and one odd, and two tile rows, so a
read of the even and odd caches of one frame gives the 32 pixels of two rows
that contain the block's 8.

Tile lookup and allocation
  When a band block enters the work list, its candidates' tiles are looked up
  in turn, one candidate, frame and tile row a cycle, which is at most one
  tile in each cache. A tile that the block does not touch is not looked up.
  A hit marks the slot as used by the block. A miss takes a victim slot, sets
  its tag, marks it as used and issues the 8-beat fetch at once. The victim
  is the first unpinned slot at or after the one after the cache's last
  victim, in slot order. If every slot of the cache is pinned, lookup waits.

Pinning
  Each list entry keeps a mask of the slots that it uses, 16 bits for each
  cache. A slot is pinned while the mask of any listed block, or of the block
  in the refiner, has its bit set. The refiner keeps its block's mask until it
  has captured the block's last cache word, repeated reads included, so a
  stall of any length cannot let a new fill overwrite a tile in use. The
  fetcher has one refiner mask, so the refiner takes its next block only
  while it holds none, or in the cycle in which it releases the last one,
  and the new mask then wins over the release. The block being looked up
  counts as listed, so its partial mask pins its own slots. A slot with a
  fill in flight is therefore always pinned, because a block leaves the
  list only after its fills have arrived. A tile that a block touches
  twice hits the block's own slot, filled or not.

Slot state
  A slot holds data once the last word of its tile has been written. The
  victim pointer of a cache moves only on a miss, and starts at slot 15, so
  the first victim after a start is slot 0.

Tile miss
  The head of the list is ready when its lookup is complete and every slot in
  its mask holds data. The tile-miss condition is registered from "the
  refiner will take a block in the next cycle and the head is not ready". It
  is a single 64-bit compare.

Refiner schedule
~~~~~~~~~~~~~~~~

A band block takes four candidates of five read cycles. In read j (0 to 4)
of a candidate, each frame reads the word of its even and odd cache that
holds rows R + 2j - 1 and R + 2j when its origin row R is odd, or rows
R + 2j - 2 and R + 2j - 1 when it is even (read 0 of an even-start frame is
not used). An odd-start frame keeps the second row of its previous word, so
in reads 1 to 4 both frames present block rows 2j-2 and 2j-1, and the 16
aligner lanes subtract those two rows of 8 pixels. The 16-way shift of each
row starts at pixel A\ :sub:`x` mod 16 of the 32-pixel window.

A fill takes the cache's port from the aligner for one cycle. The refiner then
holds its next read only, and the stage after the macro still takes the word
that was read before the fill. While the global stall holds the refiner, its
caches read the address of the read in flight again, from a register, so no
word is lost. A fill written in the last held cycle skips that re-read, so the
refiner holds for one more cycle after any held cycle in which a fill took a
cache's port, and captures only after a real re-read.

Global stall
~~~~~~~~~~~~

The classifier, band marker, refiner and label output share one stall, the OR
of two registered conditions: tile miss and output almost-full. Each region
(fetcher, each classifier lane, band marker, refiner, label output) has its
own copy of both source registers, kept apart in synthesis, so the stall
reaches every pipeline enable in the cycle after the condition as an ordinary
single-cycle path. The fetcher's copy holds only the pop from the list to the
refiner. Tile lookup, allocation, the AXI4 channels, the row and tile fills,
the output FIFO's read side, the configuration and the pass-through never
stall, so a tile miss can always be served.

While a stage is held, the macro port that feeds it reads the address of the
read in flight again, from a register. The row buffers, label map and tile
caches all do this.

The work list's registered almost-full holds the classifier's issue point,
with room left for every block already in the lanes and the band marker. This
hold is not part of the global stall, because the refiner must keep draining
the list.

Clocks and resets
-----------------

===========  ===========  ==============================================
Clock        Frequency    Source
===========  ===========  ==============================================
``clk``      1.125 GHz    chip clock generator
``cfg_clk``  562.5 MHz    the chip's synchronous divide-by-two of ``clk``,
                          each rising edge aligned with one of ``clk``
===========  ===========  ==============================================

Every path between the two clocks is an ordinary timed path with no
exception. A signal from ``clk`` to ``cfg_clk`` is carried as a level or a
toggle, never as a one-cycle pulse.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is asserted asynchronously by the chip, passes a two-flop synchronizer
and then acts as a synchronous reset. In test mode the synchronizer is
bypassed. Datapath registers have no reset.

Reset of ``clk`` alone
  A running frame is abandoned. The AXI4 read master and the label stream are
  idle: ``m_axi_arvalid``, ``m_axi_rready`` and ``lbl_valid`` are their
  registers gated with the synchronized core reset, so they are low in every
  cycle in which it is asserted, and the chip resets the interconnect port that serves ``m_axi_*``
  with the same reset, so no read data is outstanding after it. The AXI4-Lite
  slave holds ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low
  while the synchronized core reset is asserted, as seen through a register
  on ``cfg_clk``, so a start written then is not accepted. That register
  keeps the ports' paths within one ``cfg_clk`` period. A start accepted at
  the first ``clk`` edge after ``rst_n`` falls is abandoned with the frame.
  One accepted at a later edge, up to the one at which the ready outputs
  fall, is kept by the core's start receiver, which holds its value during a
  core reset, and runs once the reset ends. ``STATUS.BUSY`` reads 0 after
  the reset unless such a start is pending, and no done event or interrupt
  is raised for the abandoned frame. A last label word transferred, or an
  error response accepted, up to the second ``clk`` edge after ``rst_n``
  falls, where the synchronized core reset begins, sets its status bit
  through the reset.

Reset of ``cfg_clk`` alone
  The registers return to their reset values and the AXI4-Lite slave accepts
  nothing while the reset is asserted. A running frame finishes on the
  configuration that the core copied at its start. Events up to the
  synchronized release, the second ``cfg_clk`` edge after ``cfg_rst_n``
  rises, set no status bit, except an error response accepted at the ``clk``
  edge just before that edge. Its flip of the error toggle comes two ``clk``
  edges after the beat, once the toggle's reset has ended, so it sets
  ``STATUS.AXI_ERROR``. A frame whose last label word is transferred
  before that edge reads ``STATUS.BUSY`` 0 afterwards and sets no
  ``STATUS.DONE``. One whose last word is transferred at that edge or later
  sets ``STATUS.DONE`` and, if enabled again, ``cfg_irq``.

The status events cross from ``clk`` to ``cfg_clk`` as two toggles, done
and error, whose senders only the configuration reset resets. Their
receivers mask an event only during the configuration reset, so an event
raised before a core reset still sets its bit. The error toggle flips at
most every other ``clk`` cycle, and an error response in between waits in a
pending flag. Every flip therefore lasts over a ``cfg_clk`` edge, and
outside the resets every error response sets ``STATUS.AXI_ERROR``, also
after a W1C of it in the same frame. The start receiver on ``clk`` loads the
sender's value during a configuration reset but holds during a core reset,
so that a start accepted as the core reset begins is not lost. When both
are asserted, the configuration reset wins. One whose synchronized
assertion comes no later than the end of the synchronized core reset drops
the kept start, and no frame runs. The receiver cannot raise a spurious
start, because the sender changes only on an accepted start.

Modes and scan
--------------

=========  =======================  ==========================================
Mode       ``scan_en``, test_mode   Clocks
=========  =======================  ==========================================
func       0, 0                     ``clk`` and ``cfg_clk`` as above
shift      1, 1                     one 250 MHz test clock on both clock ports
=========  =======================  ==========================================

Scan is full. Every flop except the first stage of each reset synchronizer is
on one of 32 chains. A chain keeps to one clock domain and holds at most 800
flops. Each chain leaves through ``scan_out``, gated by ``scan_en`` so that
scan outputs are 0 in func mode. Scan is inserted after synthesis. Clock gates
are ASAP7 ICG cells behind a wrapper, with the test enable on ``scan_en``.

Floorplan
---------

The block is a rectangle of 271.296 x 169.560 um, at 1.6:1. The nine macros
stand along the north edge in two clusters, the row buffers in the north-west
and the tile caches in the north-east, with the label map between them. The
logic fills the south half and the space between the clusters, and each
interface has its pins on the edge that faces its neighbour.

Outline
~~~~~~~

The core is sized from the synthesized netlist at a starting utilization of
54%. Each flop that scan will replace is counted at the area of its scan
flop, the 32 scan-out gates are added, and the macros are counted at their
full area. Timing repair, the clock trees and hold buffers come on top of
this starting figure and are not planned into the core:

==============================================  ===========
Item                                            Area (um2)
==============================================  ===========
Cells after synthesis                           9,895.0
Scan flops (16,280) and 32 scan-out gates       1,189.6
Macros                                          12,544.6
Starting area                                   23,629.1
Core at 54%                                     43,757.6
==============================================  ===========

The core height is rounded to whole rows of 0.27 um. Of the two nearest
heights, 612 rows give 54.09% and 613 rows 53.91%, so the core is 165.240 um
high. Its width is 1.6 times that, in whole groups of eight sites,
264.384 um. The margins are eight rows (2.16 um) north and south and 1.6
times that (3.456 um) east and west, which keeps the die at 1.6:1 as well.
The macros' M4 pins lie on the track grid only when the macros' top edge
does, so the macros stand on the highest M4 track line at or below the
core's top edge, less than one M4 pitch (48 nm) below it.

====================  ===============================================
Figure                Value
====================  ===============================================
Die                   271.296 x 169.560 um, 46,000.9 um2, 1.6:1
Core                  264.384 x 165.240 um, 612 rows of 0.27 um
Core area             43,686.8 um2
Starting utilization  54.09%
====================  ===============================================

The specification's limits hold the die at no more than 46,100 um2 and its
aspect ratio between 1.595 and 1.605, which leaves 0.2% for snapping rows
and sites.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``2c89fa1``. One change has been made since,
for a reason from the netlist: the stall copies in ``occ_stall.sv`` kept
their signals with ``keep``, which left seven unloaded inverters after the
copies' flops, and the keep now sits on the flops alone. The outline is
derived from the netlist of that change:

==========  ===========================================
Outline     Size
==========  ===========================================
Die         271.296 x 169.560 um, 46,000.9 um2, 1.6:1
Core        264.384 x 165.240 um, 43,686.8 um2, 1.6:1
==========  ===========================================

The sign-off configuration holds the die's width and height as goals, and
the specification's limits hold its area and aspect ratio. A later RTL
change needs a reason from a report, a review or a failing test, which its
commit message gives, and the outline stays as it is.

Macros
~~~~~~

Each macro has its signal pins on M4 along one short side, the west side in
R0. A macro is mirrored (MY) to put its pins on the east side, and never
turned, because a turned macro would put its M4 pins on a north or south
side, where horizontal M4 wires cannot reach them. Every macro keeps a 2 um
halo free of cells.

================  ================  ==============  ======  =================
Macro             Master            Size (um)       Orient  Lower left (um)
================  ================  ==============  ======  =================
Row buffer 0      fakeram_256x128   16.720 x 84.0   MY      3.456, 83.376
Row buffer 1      fakeram_256x128   16.720 x 84.0   R0      30.186, 83.376
Row buffer 2      fakeram_256x128   16.720 x 84.0   MY      46.926, 83.376
Row buffer 3      fakeram_256x128   16.720 x 84.0   R0      73.656, 83.376
Label map         fakeram_256x64    16.720 x 42.0   R0      127.494, 125.376
Frame A even      fakeram7_64x256   33.250 x 46.8   MY      181.332, 120.576
Frame A odd       fakeram7_64x256   33.250 x 46.8   R0      234.576, 120.576
Frame B even      fakeram7_64x256   33.250 x 46.8   MY      181.332, 69.744
Frame B odd       fakeram7_64x256   33.250 x 46.8   R0      234.576, 69.744
================  ================  ==============  ======  =================

The row buffers form two mirrored pairs. The pins of buffers 0 and 1 face a
10 um channel, and so do those of buffers 2 and 3, while buffers 1 and 2
stand back to back. The tile caches form two columns, frame A above
frame B, with the even caches mirrored so that the pins of all four face a
20 um channel, and the odd caches flush with the east edge of the core. The
two caches of a column stand 4.032 um apart, both halos in whole M4
pitches, so that the lower cache's pins stay on tracks: abutted, they left
the router two M4 spacing markers beside the pins nearest their shared
edge, which it did not clear (run route-08). The
label map stands midway between the clusters with its pins facing west,
towards the fetcher below the AXI4 pins.

The macros block M1 to M4 only, so a wire can leave its pin on M4, step up
to M5 or M6 inside the channel and go on over the macro. The widths of the
two channels follow from the density of the pins that face them:

==============  ===========  ============  ==============  ======
Channel         Pins facing  M4 pin pitch  M5 + M7 tracks  Width
==============  ===========  ============  ==============  ======
Row buffers     2 x 267      0.288 um      364             10 um
Tile caches     2 x 515      0.048 um      728             20 um
==============  ===========  ============  ==============  ======

A row buffer's pins lie on every sixth M4 track, with 4.5 M6 tracks above
each pin, and each wire can step up beside its pin and leave over the macro.
The 10 um channel holds the vias of both edges and a few rows of cells. A
tile cache puts its read bus on every M4 track, 256 pins in 12.3 um, with
0.75 M6 tracks above each pin. Its read wires cannot all leave over the
macro and turn inside the channel instead. The 512 read wires of the two
caches of one frame, which both go to that frame's aligner, need about
15.5 um of M5 and M7 at 33 tracks a micron after the straps, hence 20 um.
Placement puts most of the aligners' capture registers (288 of 386) in this
channel.

Pins
~~~~

Signal pins are 0.024 um wide and 0.192 um deep, on the track grid, at a
pitch of 0.144 um (three tracks). East and west pins are on M4, north and
south pins on M5.

=====  ====================================  ====  =========================
Edge   Ports                                 Pins  Place (um)
=====  ====================================  ====  =========================
North  ``m_axi_*``                           315   x 102.876 to 168.828
West   ``pix_in``                            288   y 6.156 (bit 0) to 47.484
East   ``pix_out``                           288   y 6.156 (bit 0) to 47.484
East   ``lbl_*``                             35    y 48.204 to 53.100
South  ``rst_n``, ``clk``, ``cfg_clk``,      4     x 135.420 to 135.852
       ``cfg_rst_n``
South  ``s_axil_*``, ``cfg_irq``,            109   x 127.212 to 143.340
       ``scan_en``, ``test_mode``
South  ``scan_in``, ``scan_out``             64    x 7.260 to 264.156
=====  ====================================  ====  =========================

The AXI4 pins take the slots nearest the middle of the fetcher and leave a
20.9 um gap over the label map and its halos. The pass-through bus keeps to
the south part of its edges, away from the macros, so that the AXI4 read
data and the macros' write buses have the horizontal tracks of the north
half. Its pins rise from bit 0 in the south, at the same heights on both
edges, in the order of the neighbouring blocks' pins. The clock and reset
pins sit at the middle of the south edge, with the AXI4-Lite write channel
and ``scan_en`` to their west and ``test_mode``, the read channel and
``cfg_irq`` to their east. The scan pins follow in pairs, ``scan_in[i]``
beside ``scan_out[i]``, chain 0 westernmost, 16 chains on each side.

Placement
~~~~~~~~~

No unit has a region or fence. Global placement is timing-driven and
routability-driven at a target density of 0.60. The only cells placed by
script are the 576 pass-through flops. Each stage-1 flop is fixed about
30 um inside the west edge and each stage-2 flop 30 um inside the east edge,
level with the pin of its bit, while the rest is placed around them.

Power grid
----------

The grid runs from the cell rails on M1 and M2 to straps on M7, which are the
block's supply pins. M8 and M9 belong to the chip. Its M8 straps cross the
block's M7 straps and feed the block at the crossings.

Widths, spacings and pitches are in um. The spacing is the gap between a VDD
strap and the VSS strap beside it.


=====  ==========  =====  =======  =====  ===========================
Layer  Direction   Width  Spacing  Pitch  Role
=====  ==========  =====  =======  =====  ===========================
M1     horizontal  0.018           0.54   cell rails
M2     horizontal  0.018           0.54   cell rails, doubled
M5     vertical    0.120  0.072    5.4    straps, over the macros too
M6     horizontal  0.288  0.096    5.4    straps
M7     vertical    0.544  1.600    10.8   straps and supply pins
=====  ==========  =====  =======  =====  ===========================

The rails are joined to the M5 straps by stacked vias, and each strap layer
to the next. Over each macro the M5 straps start 1 um inside its edge, clear
of the ends of the macro's M4 supply pins, and connect to those pins below
and to M6 above. The placed block has 25 VDD and 26 VSS straps on M7.

The technology LEF allows V6 cuts 34 nm apart, but the DRC deck needs 45 nm,
so the M6 to M7 via arrays are given a cut pitch of 0.078 um, which leaves
46 nm between the 32 nm cuts.

The static IR drop limit of 3% per rail counts from the bumps to the cells,
so it is shared between the chip and the block, whose drops add. The static
analysis takes the block's feed points at the crossings of the chip's M8
straps with the block's M7 straps, at the M8 pitch given in the Yildun-OCC
integration notes, section Routing layers and power.

==========================================  ====================
Part                                        Static drop per rail
==========================================  ====================
Block, from the M8 crossings to the cells   1.5%
Chip, M8 and M9 grid and bumps              1.5%
==========================================  ====================

The analysis takes these macro powers:

==================  =====  ==========
Macro               Count  Power
==================  =====  ==========
fakeram_256x128     4      2.5 mW
fakeram7_64x256     4      3.0 mW
fakeram_256x64      1      1.5 mW
==================  =====  ==========

Clock tree
----------

Each clock has its own tree from its pin at the middle of the south edge.
Flops, clock gates and clock buffers are LVT. The trees are built from
BUFx4, BUFx6f, BUFx8 and BUFx12 buffers with a BUFx12 at each root, with
clock wires estimated on M5 and routed on M4 to M7. ``clk`` drives its
registers and 158 clock gates (ASAP7 ICG cells), and each gate is the root
of its own subtree. ``cfg_clk`` has no clock gate.

The builder drives the root of the ``clk`` tree straight from the pin, 111
um away. On signoff-04's database that net loaded the pin with 32 fF, so the
specification's BUFx2 driver added 121.5 ps to ``clk`` at SS against 36.4
ps to ``cfg_clk``, and the two trees met in phase only with those drivers.
With ideal drivers and the edges aligned at the pins, ``cfg_clk`` reached
the registers where the domains meet 87.1 ps after ``clk`` at SS, and hold
from ``clk`` to ``cfg_clk`` missed by 54.1 ps. Each clock pin therefore
drives one BUFx12, placed 2 um from the pin, which drives the rest of its
tree, so that both pins present the same few fF and any driver adds the same
delay to either clock. On the tree stage's database of run signoff-06, with wires
estimated from placement, the specification's BUFx2 drivers add 37.0 ps to
the mean register arrival of ``clk`` at SS and 36.8 ps to that of
``cfg_clk``, and ``cfg_clk`` is 2.9 ps after ``clk`` where the domains meet
with the drivers and 3.2 ps without them.

The insertion delay of ``clk`` is made up as follows, as the mean over the
11,360 registers behind the 158 clock gates, from an ideal edge at the pin
(``make clock-paths`` on the routed final database of run signoff-07 and
its SPEF, run handoff-04; the tree stage's figures of signoff-06, which
built the same tree, on wires estimated from placement, beside them):

====================================  ========  ========  ===============  ===============
Part                                  SS (ps)   FF (ps)   SS, placement    FF, placement
====================================  ========  ========  ===============  ===============
Pin buffer (``clkpin_buffer``)        24.1      13.4      25.6             14.3
Pin net to the tree's root            21.1      20.3      18.8             18.2
Root to the clock gates' inputs       250.1     156.2     258.1            156.2
Clock gates (ICGx1)                   22.7      11.8      23.8             12.3
Subtrees below the gates              93.8      56.0      96.1             56.5
Total, gated registers                411.9     257.9     422.5            257.5
Ungated registers (4,569)             395.2     239.8     414.9            249.5
====================================  ========  ========  ===============  ===============

Most of the delay lies in the trunk above the gates, and about 94 ps of it
at SS is spent in the builder's own balancing buffers (``delaybuf_*``, 49 on
the paths), which bring the shorter branches to the latency of the longest.
The ungated registers take 364.0 ps from the root's input at SS. The pin
net keeps about 20 ps at both corners, because it is wire. Each macro's
feed buffer (a BUFx4) adds 59 to 70 ps at SS (30 to 36 ps at FF) between
its tree net and the macro's clock pin. The chip's tree must balance this
delay for both instances (see the integration notes, section Clocks).

The builder cuts each gated clock's sink region into squares by area, so
where a clock gate's registers lie on both sides of a macro, a leaf can take
registers from both sides, or its buffer is legalised onto the macro's far
edge. Before legalisation, the tree stage therefore splits each leaf whose
loads span more than 30 um along an axis at their widest gap, when that gap
is over 15 um, giving the smaller group a buffer of its own on the same
input net. It then moves every buffer that stands more than 15 um from the
centre of its loads to that centre, leaves first. Without this, route-10
had a BUFx12 40 um from its 23 aligner registers, whose clock slew reached
100 ps at TT against the 60 ps allowed.

The nine macros' clock pins are taken off ``clk`` before the tree is built,
because the builder would give them a tree of their own, with a latency far
from the registers'. After the tree, each macro gets its own BUFx4, placed
2 um from its pin edge, and is fed from a net of the ungated ``clk`` tree.
The macro's clock is set by the registers that write and read it. The net
is first chosen for the mean latency of those registers, within 30 um of the
nearest tree net. The clock then moves to an earlier net until the macro's
input hold slack reaches 10 ps at the fast corner, and at least back to the
registers' mean, but never so far that less than 40 ps of input setup slack
is left at the slow corner. An earlier clock gives the fakeram inputs their
50 ps of hold without hold buffers, and a tile cache's read through the
aligner gains the same time, while the input setup slack pays for it. Each
ps earlier at the slow corner moves the hold slack by about 0.55 ps at the
fast corner. In run cts-04, with wires estimated from placement, this gave:

==============  ===========  ===========  ============  ==========
Macros          Clock (ps)   Registers    Input setup   Input hold
==============  ===========  ===========  ============  ==========
Label map       424.6        419.5        +87.1         +7.6
Frame A caches  317.6        406.4        +29.9, +33.3  +30.6, +23.4
Frame B caches  350.8        408.7        +91.2, +75.4  +48.5, +55.3
Row buffers     479.9-485.2  420.1        +156.1 min    -10.3 min
==============  ===========  ===========  ============  ==========

The frame A caches' clocks are 89 ps ahead of their registers and the frame
B caches' 58 ps. The row buffers' clocks are 60 to 65 ps late, because no
earlier tree net lies within reach of their pins in the north-west corner,
and hold repair mends their inputs.

The chip aligns the rising edges of ``clk`` and ``cfg_clk`` at the block's
pins, and the paths between the domains are ordinary single-cycle paths, so
both trees must reach the registers where the domains meet at the same time.
These are the registers that capture from the other domain or launch into
it. The ``cfg_clk`` tree is much smaller and has a far shorter latency. A
chain of BUFx2 buffers after the ``cfg_clk`` pin buffer, placed just north
of it, delays the whole tree until its mean latency at those registers is
within 4 ps of ``clk``'s at the slow corner. The tree stage adds two
buffers and measures the second one's delay, because the first takes over
the pin buffer's long net and adds little of its own, and then adds or
removes buffers in at most six steps, on wires estimated from placement.
Routing moves the two trees apart, so the ECO stage measures them again on
the extracted wires and moves ``cfg_clk`` by the threshold voltage flavors
of the delay buffers, one step of one buffer at a time, until the means lie
within 2 ps. A flavor step moves ``cfg_clk`` by a few ps and keeps the
wires, where a whole buffer could overshoot. The means must then lie within
8 ps of each other at the slow corner, which the clock report checks.

The delay buffers are SLVT, so that the match holds at FF as well. About
11% of the ``clk`` path to those registers is wire, whose delay stays the
same from SS to FF (47.8 and 48.7 ps), while its cells keep 0.56 of
theirs. The ``cfg_clk`` path has almost no wire, so a chain matched at SS
replaces ``clk``'s wire delay by cell delay, which then shrinks at FF. An
SLVT buffer keeps 0.60 of its delay at FF against 0.55 for an LVT one. In a
trial on the tree stage's database with placement estimates, a chain matched
at SS left ``cfg_clk`` 17.8 ps early at FF in LVT, 36 ps in RVT and 2.5 ps
in SLVT. No single flavor tracks ``clk`` exactly, since the chain would need
0.61 of its delay at FF; a chain that also drove about 60 um of M5 would.
On the tree stage's database of run signoff-06 the chain has 21
BUFx2_ASAP7_75t_SL buffers, 317.2 ps at SS and 191.2 ps at FF, and
``cfg_clk`` is 3.2 ps after ``clk`` where the domains meet at SS and 0.5 ps
before it at FF, from ideal edges at the pins.

Routing breaks this tracking. On the routed final database of run
signoff-07 (run handoff-04, ideal edges at the pins), the ``clk`` path to a
register where the domains meet, nearest their mean, has 12 cells (352.6
ps at SS) and 73.3 ps of wire, against 47.8 ps on placement estimates; the
``cfg_clk`` path has 25 cells, 21 of them the chain (313.3 ps at SS), and
6.5 ps of wire. The wire keeps its delay at FF (71.7 ps), so the ``clk``
path keeps 0.65 of its SS delay and the ``cfg_clk`` path 0.60, and
``cfg_clk``, matched to 0.4 ps at SS by the ECO stage, is 14.4 ps early at
FF (15.5 ps with the specification's drivers). The paths between the
domains still meet hold at FF by 7.7 ps and more. A chain that tracks
routed wire would need about as large a share of wire delay as the ``clk``
path (17% at SS), or a match that the ECO stage makes at FF as
well; neither is built.

The scan chains are stitched by placement before the tree, and a chain then
crosses from one clock leaf to another every few flops, where the scan input
needs hold buffers whenever the capturing leaf is the later one. After the
tree, each domain's flops are dealt out again to the same chains, pins and
scan-out gates, whole leaves at a time in stripes from west to east, each
chain climbing the west half of its stripe and returning down the east half.
In run cts-04 this cut the leaf crossings from 11,721 to 1,706, the
endpoints that needed hold repair from 9,030 (run cts-03) to 2,007, and the
hold buffers from 14,461 to 3,164.

Clock nets whose loads are all clock buffers form the trunk, which has a
non-default rule of twice the spacing at the layer's own width. With twice
the width as well, nearly all of the first detailed iteration's
rectangle-only markers on M4 and M5 lay on clock nets (run route-03). Global
and detailed routing both use this rule.

After the tree, the constraints are read again, so that the input and output
delays count from the mean clock arrival at the registers of the built tree.
Setup is then repaired with a 15 ps margin and hold at both corners with a
10 ps margin, because routing moves both by a few ps. The global route
stage repairs both again on the global routes with a 10 ps margin, and
repeats the hold repair, up to three times, while the legalised buffers and
their new routes leave an endpoint under 5 ps.

After detailed routing, the ECO stages time the block on its extracted
wires in each mode and mend it by swapping cells to another threshold
voltage flavor of the same footprint (SLVT, LVT, RVT), which keeps every
wire. In order, the func stage:

- makes faster the clock cells shared by the port registers that arrive
  more than 36 ps after the mean clock arrival, from which the port budgets
  count (the limit is 5% of the period, 44.4 ps),
- matches ``cfg_clk`` to ``clk`` where the domains meet, by the flavors of
  the delay buffers,
- makes faster the cells of paths short of 5 ps of setup, and then the
  launching clock branch where no faster data cell is left,
- makes faster the drivers of pins over the slew limit,
- makes slower a cell of each path short of 5 ps of hold, the launching
  flop included.

Each swap is kept only when it leaves the cell, or the block, the setup,
hold and slew margins that the step names. Only the misses that the swaps
leave get hold buffers or slew repair, whose nets are then routed again.
On the closing build (run eco-05) the swaps left none.

Note that a clock gate's enable is checked at the gate's clock pin, which
is at the root of its subtree and is clocked earlier than the registers by
the latency of that subtree. An enable path therefore has about 225 ps less
than a path between registers, and these paths are among the worst after
the tree.

The first tree (run cts-01), timed at the slow corner with wires estimated
from placement, gave these figures:

================================================  ==================
Figure                                            First tree
================================================  ==================
Clock nets built                                  161
``clk`` registers on the root net                 4,575
``clk`` clock gates                               158
Largest gated net                                 735 sinks
Buffer levels of the ``clk`` register tree        7
``cfg_clk`` registers                             353
``clk`` mean register latency                     451.5 ps
``cfg_clk`` mean register latency, no delay       146.7 ps
BUFx2 delay buffers                               17
``cfg_clk`` mean register latency, delayed        446.9 ps
Gate clock pin of the worst skew pair             250.8 ps
Register that launches its enable                 475.5 ps
Macro clock pin to the chosen leaf buffer         4.9 to 67.7 um
================================================  ==================

Throughput
----------

Over all three levels, level 0 holds 16/21 of the blocks, and bands exist at
levels 1 and 0. At 30% band density there are 0.3 x 20/21 = 0.286 band
blocks per block, and 20 refine cycles each give 5.7 cycles per block.
Each cache fill word costs the refiner one held cycle.

The reference model counts the tiles of the workload run below with the
caches, victim rule and processing order of this specification, pinning by
the 32 most recent listed blocks and the one in the refiner. Over the run's
three frames it needs 3,331 tile fetches for 1,300 band blocks, 2.56 new
tiles a band block against the five that the budget allows, and the count
moves by less than 4% for pin windows from 2 to 33 blocks. 16 slots cannot
hold the tiles of 32 listed blocks, so lookup waits for a free slot, on
average about 18 blocks ahead of the refiner, which is still more than the
memory's round trip.

The workload run measures the limit over at least 40,000 cycles. It runs
frames of 448 x 160 pixels (56 x 20 blocks at level 0, 1,470 blocks over
all levels) back to back, the first from cold caches after reset, against a
memory that returns the first beat 160 cycles after the address handshake
and one beat a cycle after that, with up to 32 bursts outstanding. The
frames follow one scene of moving objects, one motion step a frame, so that
each frame has new vectors and luma, and the band density over the run is
29.8% at level 1 and 31.2% at level 0. Each frame lies in its own memory
region, and its bases are written while the frame before it runs. It is
started as soon as the interrupt of that frame is seen, and ``DONE`` is
cleared after the start. The run ends with the first frame whose last label
comes 40,000 cycles or more after the first start, which is the third. It
prints ``FIGURE cycles_per_block``, the cycles from the first start to the
last label divided by the blocks of all its frames. The limit is 27 cycles.

At 27 cycles a block, a 3,840-pixel stripe of 4,320 lines (340,200 blocks
over all levels) takes 9.19 million cycles, 8.17 ms at 1.125 GHz, and fits a
120 Hz frame (8.33 ms). A 4,096-pixel stripe of 4,320 lines has 362,880
blocks and needs 25.8 cycles a block for 120 Hz.

Verification
------------

The top-level testbench checks every label word against the reference
model, and every run ends in ``BENCH PASS`` or ``BENCH FAIL``. Two runs
also check the time that the labels take:

===============  ==========================================================
Run              Timing check
===============  ==========================================================
``workload``     ``cycles_per_block`` at most 27 over frames run back to
                 back for 40,000 cycles or more (section Throughput)
``refine_rate``  rows 3 to 5 of a frame whose level-0 blocks are all band
                 blocks on cached tiles take at most 20 cycles a band block
                 and one cycle for each fill word
===============  ==========================================================

A mutant that only slows the block down is caught by these runs. One of
the two survivors of run signoff-01 holds ``product_move`` at 0 in the
refiner's ``issue_move``, so a coordinate issues only into an empty product
stage and a candidate takes eight cycles to issue instead of four. Its
labels are right, and in ``refine_rate`` its rows 3 to 5 take 3,072 cycles
against the limit of 1,944 (96 band blocks and 24 fill words).

The other survivor cannot change any port. The refiner starts a block only
while fewer than two blocks wait for their label-map update (the update
credit of the decision stage), and the mutant holds the candidate-number
term of the read schedule's load condition true, which drops that wait. The
credit is never short when candidate 0 is ready, because the label output
holds off an update for at most five cycles in a row, so a block's update
is taken before the next block has made 14 of the 20 step moves that come
before another block can start. The sign-off mutant check proves one module
at a time and keeps the mutant as a survivor. The SymbiYosys script
``tests/cases/refine_credit.sby`` proves it in parts, each with every other
input free:

* ``update_wait``: the label map and label output grant a waiting update
  within six cycles.
* ``candidate_order``: the origin stage offers candidates 0 to 3 in order.
* ``credit``: with those two as assumptions, the read schedule, match error
  and decision keep an inductive invariant under which the credit is there
  at every load of candidate 0.
* ``reach``: a second block can start while the first still waits, so the
  assumptions leave that case open.
* ``unordered``: without the candidate order the credit check fails, as it
  must.

You run it with ``make proof``, outside CI, which calls
``sby -f --prefix BUILD/refine_credit refine_credit.sby`` in ``tests/cases``.
The ``reach`` task takes about ten minutes and the others a few seconds.
