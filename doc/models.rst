Tile tag models
===============

The fetcher's tile tags decide which cache slot holds which luma tile, and
the refiner trusts them for every read. Two Murphi models check this protocol
before its RTL is relied on. The message model covers the tags, pins and
fills as messages in any order. The pipeline model runs the same tables cycle
by cycle together with the pop, the refiner's reads, the cache port and the
global stall. Both follow the Yildun-OCC specification, sections Tile caches,
Refiner schedule and Global stall, and the design review findings DR-4, DR-7
and DR-8.

Running the models
------------------

Run ``scripts/run_models.sh`` from the repository root. It needs the rumur
package. For each model it generates the verifier with rumur, compiles it
with ``cc -O2 -mcx16`` and runs it on two threads in ``build/models``, or in
the directory that you give as the first argument. A check fails when the
verifier reports an error or is still running after five minutes, and the
script then ends with ``MODELS FAIL`` and exit status 1.

The script also runs each model once with a fix below taken out, and then
requires the counterexample of that fix. These runs use one thread, so they
always report the same trace. Every verifier's log, with its trace, stays in
the build directory.

Properties
----------

Both models check the same four properties.

=========  ==================================================================
Property   Check
=========  ==================================================================
Ownership  A victim is never pinned and never has a fill in flight. A fill
           lands only on the slot that requested it, while that slot still
           holds the requested tile. Every listed block and the refiner mask
           pin only tiles of their own block.
Data       The refiner finds each tile by a tag match, in a slot that the
           refiner mask pins and that is filled. In the pipeline model every
           captured word is the word at the read address, and a fill never
           writes the slot of the word in flight or a slot that the block in
           the refiner has read.
Order      Blocks are refined in insertion order, each exactly once. The
           words of a tile are written in order. In the pipeline model no
           word in flight is lost.
Deadlock   From every reachable state the model can reach a state with an
           empty list, an idle refiner and no fill in flight.
=========  ==================================================================

The deadlock property is a rumur liveness property. Inserts, beats and the
output almost-full condition are free inputs, so it says that every inserted
block is refined once the inputs allow it, from any state, cold caches
included. A stall that never ends is not counted as a deadlock.

Message model
-------------

``model/murphi/tile_messages.m`` has one cache of three slots, four tiles, a
list of two entries and blocks of one or two tiles. A block's tiles are
looked up in order, and a tile may repeat. A tile fills two words in four
beats. The script also runs the model with two slots, three tiles and three
entries. Each rule is one message, and the rules fire in any order: insert,
lookup (a hit, or a miss that evicts the victim and allocates it), a tile or
vector request accepted on AR, a tile beat, the return of a vector burst,
pop, a refiner read (use) and refine_release. At most two bursts are
outstanding over both IDs, so tile and vector data return in any order, while
the tile beats keep their request order.

A message that its receiver does not expect in its state is an error. This
covers a fill for a slot that is not waiting for one or holds another tile,
an eviction of a pinned or filling slot, a read of a slot that is not pinned
or not filled, a pop while the refiner mask still holds a block, and a
release without a block.

The model leaves out cycle timing, the stall and the cache port (the
pipeline model covers them), the other three caches, the vector data itself,
the AXI error response, frame start and reset, and everything after the
refiner's last cache read.

Pipeline model
--------------

In ``model/murphi/tile_pipeline.m`` each rule firing is one clock cycle. The
inputs of a cycle are an insert (none, or a block of one or two tiles), an ID
1 beat, and ``output_almost_full_next``. Every table is a register in the
model: tags and filled bits, the cache words, the victim pointer, the list
entries with their masks, the fill FIFO, the refiner mask, the two stall
registers, and the refiner's read address, word in flight and macro output.
The model has the stalls and bypasses that the specification states and no
others. Lookup is one tile a cycle and never stalls. ``tile_miss`` is
registered from ``pop_ready`` and a head that is not ready. The stall holds
only the pop in the fetcher. A fill takes the cache port, and the refiner
then holds its next read. A held refiner re-reads the address of its word in
flight. The refiner mask is kept until the last word is captured. The macro
shows the old word on a write and no word without a read.

The model has one cache of two slots, three tiles and a list of two entries.
A block reads both words of each of its tiles in order, so a block takes two
to four reads. The script also runs it with three slots.

One cache stands for all four because the caches share one fill stream
(``fill_write_enable`` has at most one bit set) and the refiner reads them in
lockstep, so a fill in any cache holds the refiner in the same way. The model
leaves out the AR handshake and the memory latency, which are an arbitrary
delay before each beat, and ID 0 beats, which are cycles without an ID 1 beat.
It also leaves out the candidate schedule (20 reads, repeats), the refiner's
later stages and ``refine_done``, the insert FIFO and ``list_almost_full``,
and the separate stall copies of each region, which hold the same values.

Decisions
---------

The specification did not settle these points. The models use the decisions
below, and the specification must state them.

=====================================  ======================================
Question                               Decision
=====================================  ======================================
When may the refiner pop?              ``pop_ready`` is high only while the
                                       refiner holds no block or in the cycle
                                       of ``refine_release``. Counterexamples
                                       1 and 2 show the alternative.
A pop and ``refine_release`` in one    The refiner mask takes the popped
cycle                                  block's mask. If the release wins, the
                                       popped block's slots are unpinned.
A fill in the last held cycle          The refiner is also held in the cycle
                                       after a held cycle in which a fill
                                       took its cache port (counterexample 3).
Does the block under lookup pin?       Yes, it is listed, so its partial mask
                                       pins. Otherwise its own slot with a
                                       fill in flight can be taken.
What is "holds data"?                  One filled bit for each slot,
                                       cleared at allocation and set by the
                                       write of the tile's last word.
A tile repeated in one block           The second lookup hits the block's own
                                       slot, filled or not.
Victim pointer                         Moves only on a miss, to the slot
                                       taken. Its reset value is the last
                                       slot, so the first victim is slot 0.
Head with its lookup still running     Not ready, so it raises
                                       ``tile_miss_next``.
=====================================  ======================================

The first decision costs at least one idle read cycle between band blocks,
and the refiner cannot compute its first addresses ahead of the pop. If the
refiner must pop ahead, the fetcher needs a second refiner mask for the block
that is still finishing. That design is free of deadlock only while a cache
has at least twice as many slots as one block can pin in it. The caches have
16 slots, and a block pins at most 8 in one cache.
With fewer, the head's lookup can wait for a slot that the finishing block
pins, while ``tile_miss`` freezes that block. A one-off run of this variant
found exactly that deadlock at two and at three slots. It is not part of the
models.

Results
-------

Times are wall-clock seconds of the verifier on two threads, with liveness,
on a shared machine.

=======================================  ===========  ===========  ========
Run                                      States       Rules        Time (s)
=======================================  ===========  ===========  ========
Message, 3 slots, 4 tiles, 2 entries     1,101,737    4,359,686    39
Message, 2 slots, 3 tiles, 3 entries     1,357,040    5,532,726    43
Pipeline, 2 slots, 3 tiles, 2 entries    76,152       389,628      14
Pipeline, 3 slots, 3 tiles, 2 entries    191,926      849,824      26
=======================================  ===========  ===========  ========

Every run found no error, and each run without a fix found its
counterexample in under two seconds. Tiles are a scalarset, and blocks are
numbered from the oldest one not yet refined. Together these cut the
pipeline model's states about 24 times.

The larger pipeline runs below were made once by hand, by changing the
constants, and found no error. They stay out of the script because a loaded
machine can push them past its five-minute limit.

=======================================  ===========  ===========  ========
Run                                      States       Rules        Time (s)
=======================================  ===========  ===========  ========
Pipeline, 3 slots, 4 tiles, 2 entries    896,680      4,419,820    139
Pipeline, 2 slots, 3 tiles, 3 entries    905,524      5,680,580    203
=======================================  ===========  ===========  ========

Counterexamples
---------------

1. Message model, refiner pops before its release (``POP_AFTER_RELEASE``
   false, 11 messages). Blocks A and B both use tile 1. A's lookup misses and
   B's hits the same slot, the tile fills, and A is popped. The refiner pops
   B while A is still reading, which the fetcher cannot take because it has
   one refiner mask. The bench case is two consecutive band blocks that share
   a tile, with an assertion in the fetcher that a pop happens only when the
   refiner mask is clear or ``refine_release`` is high.

2. Pipeline model, refiner pops in its last read cycle (``POP_AT_RELEASE``
   false, 11 cycles). A and B both use tile 1 in slot 0. In cycle 10 A reads
   its last word and the refiner pops B, so the refiner mask takes B's mask.
   In cycle 11 A's last word is captured and ``refine_release`` clears the
   mask, while B reads slot 0 with nothing pinning it. If the release clears
   only its own block's bits instead, A's word in flight loses its pin. A
   one-off run of that reading overwrote it in 14 cycles. Output almost-full
   holds the refiner for two cycles, a third block misses, takes A's slot,
   and its fill writes the slot before A's word is captured. The bench case
   is consecutive band blocks that share tiles, followed by ``lbl_ready`` low
   for a few cycles and a block that misses. Assertions in the fetcher check
   that no victim and no fill address is in the refiner mask, and the labels
   must equal the model's.

3. Pipeline model, no extra held cycle after a held fill
   (``HOLD_AFTER_HELD_FILL`` false, 11 cycles). DR-7 fixed this case, but
   the rule is missing from the specification's sections Refiner schedule
   and Global stall.

   ======  ==============================================================
   Cycle   Event
   ======  ==============================================================
   1-6     Block A (tile 1) is inserted, misses, and slot 0 fills.
   7-8     Block B (tile 2) is inserted. A is popped, and B's lookup
           takes slot 1 and requests tile 2.
   9       A reads slot 0 word 0. The first beat of tile 2 arrives, and
           ``output_almost_full_next`` is high.
   10      The stall holds the refiner. The second beat writes slot 1
           word 0, so the re-read of slot 0 word 0 does not happen.
   11      The stall is low, and the refiner captures the macro output,
           which is the old word of slot 1.
   ======  ==============================================================

   The bench case is the back-pressure run with tile misses, with a short
   memory latency so that fills land while the refiner is held, and labels
   equal to the model's. An assertion in the refiner checks that it never
   captures in the cycle after a held cycle whose cache port a fill took.

Seeded faults
-------------

Each fault below was put into a copy of a model by hand to show that the
checks see it. Each was found within 25 steps.

=============================================  ========  ==============================================
Fault                                          Model     First check that failed
=============================================  ========  ==============================================
The stall also holds the lookup (DR-8)         pipeline  deadlock, from cold caches
The stall also holds the tile beats            pipeline  deadlock
The victim search ignores the refiner mask     pipeline  the refiner mask pins every tile of its block
The victim search ignores the refiner mask     message   the refiner mask covers only filled tiles
The release wins over a pop in the same cycle  pipeline  the refiner mask pins every tile of its block
The head is ready before its fills arrive      pipeline  the refiner mask pins every tile of its block
The head is ready before its fills arrive      message   the refiner mask covers only filled tiles
The block under lookup does not pin            both      a slot with a fill in flight is pinned
A held refiner does not re-read                pipeline  refiner captured a word that was never written
Tile bursts return in any order                message   every request names a filling slot
The list pops its newest entry first           message   block refined out of order
=============================================  ========  ==============================================
