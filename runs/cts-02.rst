cts-02: macros' clocks on flop leaves only, stopped by the hold buffer cap
==========================================================================

This run took place-05 through the clock tree stage with one change to
``flow/cts.tcl``: the search for the leaf buffer that feeds each macro's
own clock buffer accepted only leaves that drive flops and no clock gate
(cts-01 had hung the four tile caches on a leaf that feeds clock gates).
The change was reverted after this run and is not in the committed flow.

Report excerpt
--------------

``build/flow/logs/cts.log``::

  Found 562 ungated clk leaf buffers that drive flops only
  u_label_map.u_sram.u_macro on the input net of clkbuf_leaf_113_clk_regs, 5.8 um away
  u_refiner.g_cache\[0\].u_cache.u_macro on the input net of clkbuf_leaf_313_clk_regs, 54.1 um away
  u_refiner.g_cache\[1\].u_cache.u_macro on the input net of clkbuf_leaf_313_clk_regs, 74.1 um away
  worst slack max -123.95
  worst slack min -147.79
  [INFO RSZ-0046] Found 9801 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 15207 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The worst hold path before repair (``report_checks -path_delay min`` on the
tree's database, ``cts_tree.odb``, placement estimates) runs from a fill
register at 360.3 ps clock latency into ``wd_in[232]`` of tile cache 1,
whose clock arrived at 538.8 ps; with the macro's 50 ps hold time and 8 ps
of uncertainty it missed by 147.8 ps. Around the tile caches the nearest
leaves that drive flops only are 49 to 74 um away, so each cache's clock
buffer hangs on a long leaf-level net and its clock arrives about 90 ps
after the register mean, where cts-01's gate leaf gave it about 120 ps
before. Every cache input then needed more hold delay, and hold repair
reached its default cap of 20% of the cells at 15,207 buffers.

The worst setup path before repair (-124.0 ps) was the clock gate enable
of the work list's head mask, from the core reset synchronizer, which
repair closes as it did in cts-01.

Fix
---

The macro leaf search is back to cts-01's (any leaf that drives a
sequential cell, clock gates included), and the hold repair's buffer cap is
raised to 30% (``-max_buffer_percent 30``), so that the stage cannot stop on
it. Balancing the tile caches' clocks needs a leaf placed beside them,
which the next tree has to provide; it stays an open item.

Not covered
-----------

No repaired timing and no database after repair came from this run.
