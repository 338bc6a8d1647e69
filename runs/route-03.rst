route-03: first detailed iteration of grt-02, stopped at fill
=============================================================

This run took grt-02 through the route stage of commit ``02199b9``
(``flow/route.tcl``: one iteration of the detailed router,
``-droute_end_iter 0``, markers written after it) with ten threads. The
router finished; fill then stopped on the first RVT gap, before the
database was written.

Report excerpt
--------------

``build/flow/logs/route.log``::

    Completing 40% with 12842 violations.
    elapsed time = 00:17:43, memory = 24051.53 (MB).
    Completing 90% with 32892 violations.
    elapsed time = 01:08:41, memory = 30495.64 (MB).
  [INFO DRT-0199]   Number of violations = 49681.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    740      0    521      0     39      0     23      0
  EOL                  0   1509      0    386      0    277      0     45      0     12      0      1
  Metal Spacing      319    929      0   2474      0   3555      0    974      0    245      0     13
  NS Metal             0      0      0      2      0     15      0      2      0      8      0      0
  Recheck             22   4846      0   3319      0    983      0    171      0     17      0      0
  Rect Only            0   1048      0    943      0   3548      0   4026      0    177      0      8
  Short                0   3275    136   1040     39   1509     55    387      8     96      2      5
  eolKeepOut           0   8115      0   1502      0   1929      0    324      0     55      0      7
  [INFO DRT-0267] cpu time = 12:14:28, elapsed time = 01:16:44, memory = 30324.31 (MB), peak = 32008.78 (MB)
  Total wire length = 651706 um.
  [INFO ANT-0002] Found 0 net violations.
  [ERROR DPL-0050] No fillers found for RVTN.

Diagnosis
---------

Fill: the fill list held LVT cells only, and the placer needs fill of the
same threshold implant as the cells on each side of a gap.

Markers: ``reports/route_drc.rpt`` held 47,749 markers after the
iteration (the router's count of 49,681 includes rechecks). Binned by
their source nets (a script outside the repository), 22,157 of them touch
a clock net, and these include nearly all the RECTONLY markers on M4
(3,446 of 3,548) and M5 (3,954 of 4,026) and 3,289 of the 3,555 spacing
markers on M4. The nets named most often are the roots of the work list's
gated subtrees (``clknet_0_..._work_list.g_entry[N].mask_clock``), which
carry the trunk's non-default rule of double width and double spacing.
Binned in 20 um squares, the densest squares lie at x = 60 to 180 um,
y = 20 to 80 um; the work list's 67 clock gates lie at x = 84 to 161 um,
y = 38 to 70 um (read from grt-02's database).
2,814 markers touch a supply net.

Fix
---

The fill list now holds the decap and filler cells of all three threshold
flavours; fill with that list was run on grt-02's database and placed
127,218 cells with a clean placement check. The route stage keeps the
router's result in ``route_detailed.odb`` before fill. Before routing, the
stage narrows the trunk rule to the layers' own widths and keeps its double
spacing; the tree stage still writes the wide rule, so that global routing
reserves the same room (to be moved into the tree stage at the next pass
from it).

Not covered
-----------

No routed database was written, so no routed timing or sign-off figure
came from this run.
