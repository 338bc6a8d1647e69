route-06: cell padding probe, and the markers against local utilisation
=======================================================================

This run asked why the detailed router takes hours on this block (route-05:
69.5 minutes for its first iteration and 4 hours for three), and whether a
site of padding on each side of every cell would cut the first iteration's
markers. It is a probe, not a flow stage: a scratch script read grt-03's
database, padded every cell by one site on each side
(``set_placement_padding -global -left 1 -right 1``), legalised, routed
globally again with the flow's layer adjustments, and ran the detailed
router with eleven threads until it was stopped in its first iteration.
The flow was not changed by it.

What the router spends its time on
----------------------------------

A 40-second ``perf`` sample of the detailed router in its first iteration on
grt-03's database, eleven threads (a scratch run)::

  10.17%  drt::FlexGridGraph::isExpandable
   8.33%  drt::frLayer::getMinSpacingValue
   8.06%  drt::FlexGridGraph::search
   3.28%  drt::FlexDRWorker::modMinSpacingCostViaHelper
   2.60%  drt::FlexGridGraph::expand

The time goes to maze search and to the spacing costs around it, not to one
stage such as pin access (6.5 minutes) or to the supply grid's shapes.

Padding probe
-------------

``exp_pad.log`` (scratch)::

  EXP moved 33617 cells, total 12962.5 um, max 7.72 um
  M2              553968        261203           47.15%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 887145 um
    Completing 30% with 5893 violations.
    elapsed time = 00:08:28, memory = 25472.81 (MB).

==================================  ============  ============
Figure                              route-05      route-06
==================================  ============  ============
Padding                             none          1 site a side
Global route wire length            849,117 um    887,145 um
M2 demand, global route             254,051       261,203
Markers at 30% of first iteration   5,979         5,893
Time to 30% of first iteration      7:50          8:28
==================================  ============  ============

Padding moved 33,617 cells by 0.39 um on average and left the first
iteration's markers where they were (1.4% fewer at 30%), with 4.5% more
wire. The padding was not put into the flow.

Markers against local utilisation
---------------------------------

``scripts/marker_density.py`` on grt-03's cells (written by
``scripts/unit_picture.tcl``) and route-05's marker report after its third
iteration, 20 um squares with a quarter or more of their area free of
macros::

  2632 markers, 100 squares of 20 um with a quarter or more free of macros
  utilisation  squares  markers  markers a square
  0.45-0.50        8      156              19.5
  0.50-0.55        3       83              27.7
  0.55-0.60       10      532              53.2
  0.60-0.65       10      955              95.5
  0.65-0.70        7      470              67.1
  densest squares by markers (x, y in um):
    ( 140.0,   60.0)  utilisation 0.64  markers 189
    ( 100.0,   20.0)  utilisation 0.65  markers 147
    ( 140.0,   40.0)  utilisation 0.61  markers 140

Diagnosis
---------

The 28 squares at 0.55 or more hold 1,983 of the 2,632 markers (75%); the
squares below 0.50 hold 19.5 markers or fewer on average in each band. They are the fetcher's squares in the
middle and south of the core, packed by the placer at its target density of
0.60, while the cells fill only 37% of the core left by the macros (place-06's
database) and repair and hold buffers add about 8% after placement. Of the
markers, 20% touch a clock net (most of them the work list's gated clock
roots) and 20% a supply net (M3 spacing to the grid's via stacks); the rest
lie between signal nets. The aligner channel between the tile caches, which
route-05's pin count pointed at, holds few markers.

grt-04 had tried a density of 0.50 and was rejected on its global route
figures (M2 demand up 10%, 52% more hold buffers at the tree, setup 20 ps
worse before repair), without a detailed route. Those figures sum over the
die; the markers follow the local utilisation, which a lower target lowers
in exactly the squares that fail. The flow's target density is therefore
0.50 from this run on (run place-07 and after), and the cost in hold buffers
and setup is taken in the tree and global route stages' repair.

Not covered
-----------

The probe was stopped at 30% of the first iteration, so it gives no full
iteration's figures. The correlation is between squares of one placement;
that a lower target gives a proportionally shorter route is what the next
route will show.
