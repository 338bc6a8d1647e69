grt-05: placement at a target density of 0.50, through global routing
=====================================================================

Runs place-07, cts-05 and grt-05 are one build of commit ``9fb8029``
(``make build/flow/global_route.odb THREADS=12``), from the floorplan on,
with the placement target density at 0.50 in place of 0.60 (see route-06 for
the reason). Synthesis was cached and unchanged.

Report excerpts
---------------

``build/flow/logs/global_place.log``::

  [INFO GPL-0110] Timing-driven: new target density: 0.51365536
  [INFO GPL-1004] Minimum Feasible Density        0.4100 (cell_area / free_area)
  [INFO GPL-1013] Total timing-driven delta area: 393.05 (+3.34%)
  Stitched 32 chains: 31 + 1 by domain clk + cfg_clk

``build/flow/logs/cts.log``::

  u_refiner.g_cache\[0\].u_cache.u_macro on clkbuf_leaf_2_clk: clock 382.6 ps, 408 registers 438.2 ps, 55.7 ps earlier; input setup -4.8 ps, hold 4.4 ps
  u_refiner.g_cache\[3\].u_cache.u_macro on clkbuf_leaf_4_clk: clock 480.0 ps, 408 registers 439.7 ps, -40.3 ps earlier; input setup 99.0 ps, hold -6.5 ps
  u_row_buffers.buffer_macro\[0\].u_sram.u_macro on clkbuf_6_20__f_clk_regs: clock 538.2 ps, 617 registers 457.2 ps, -81.0 ps earlier; input setup 221.7 ps, hold -8.6 ps
  cfg_clk delayed by 19 buffers, -0.7 ps from clk where the domains meet
  Scan chains restitched by clock leaf: 11915 leaf crossings before, 1721 after
  worst slack max -133.63
  worst slack min -78.93
  [INFO RSZ-0032] Inserted 4799 hold buffers.
  worst slack max -4.87
  worst slack min 8.36

``build/flow/logs/global_route.log``::

  M2              554999        278601           50.20%             0 /  0 /  0
  Total          4975065       1308003           26.29%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 899666 um
  Global route before repair
  worst slack max -119.75
  worst slack min -58.92
  [INFO RSZ-0032] Inserted 1014 hold buffers.
  Global route after repair
  worst slack max 9.48
  worst slack min 2.36
  place10138/A                          320.00  339.62  -19.62 (VIOLATED)

==================================  ============  ============
Figure                              grt-03        grt-05
==================================  ============  ============
Placement target density            0.60          0.50
20 um squares at 0.55 or more       28            8
20 um squares at 0.45 to 0.55       11            34
Setup after repair, tree            +15.3 ps      -4.9 ps
Hold buffers, tree                  3,164         4,799
Hold buffers, global route          1,461         1,014
Hold buffers in all                 4,625         5,813
M2 demand                           254,051       278,601
Wire length, global route           849,117 um    899,666 um
Setup after repair, global route    +9.4 ps       +9.5 ps
Hold after repair, global route     +9.9 ps       +2.4 ps
Slew pins over 320 ps               2             30, worst 339.6 ps
Cells, taps left out                75,208        76,974
==================================  ============  ============

The squares are 20 um of the area free of macros (``marker_density.py``'s
binning of the cells written by ``scripts/unit_picture.tcl``, a scratch
tally for grt-05, which has no marker report of its own yet).

Diagnosis
---------

The lower target did what it was set for: 8 squares stand at 0.55 or more,
against 28 in grt-03, and the fetcher spreads over the south-west and
south-east corners (``runs/units.png``). It costs 6% of wire, 10% of M2's
demand, 1,188 more hold buffers (the tree's leaves spread further) and the
tree stage's setup (-4.9 ps after its repair, -119.8 ps at global route
before repair); the global route stage's repair brought setup to +9.5 ps
and hold to +2.4 ps, short of its 10 ps hold margin. The hold repair is
the stage's last change, and it left 30 pins over the 320 ps slew limit:
the ECO stage repairs slew after its own hold repair, at both corners.

The tree stage fed the tile caches 0 to 2 from one leaf 55 to 65 ps ahead
of their registers, cache 3 40 ps late, and the row buffers 21 to 81 ps
late: no earlier tree net lies within reach of the row buffers' pins.

Not covered
-----------

No placement reports by mode were made for place-07 (``make place`` was not
run), and the global route has no timing by mode and corner beyond the
stage's own estimates.

Pictures
--------

``runs/units.png`` and ``runs/congestion.png`` are those of this run
(``scripts/unit_picture.tcl`` and ``scripts/congestion_picture.tcl`` with
their Python halves, run by hand on a copy of its database while the route
ran, with the run's name as title). ``runs/layout.png`` is
``scripts/layout_picture.py`` on a DEF that ``write_def`` wrote from this
run's database, since the new outline has no final database yet.
