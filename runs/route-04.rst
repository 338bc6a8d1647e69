route-04: first detailed iteration with the narrowed trunk rule
===============================================================

This run took grt-02 through the route stage of commit ``6c93a3a`` with
twelve threads: the clock trunk's rule narrowed to the layers' widths with
double spacing kept, one iteration of the detailed router, then fill of
all three threshold flavours. It wrote ``route_detailed.odb`` and
``route.odb``.

Report excerpt
--------------

``build/flow/logs/route.log``::

    Completing 40% with 7390 violations.
    elapsed time = 00:12:37, memory = 24437.34 (MB).
    Completing 90% with 18901 violations.
    elapsed time = 00:53:19, memory = 31673.06 (MB).
  [INFO DRT-0199]   Number of violations = 32312.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0    555      0    361      0     23      0     26      0
  EOL                  0   1396      0    370      0    257      0     25      0      6      0      2
  Metal Spacing      282    734      0   2168      0   1080      0    223      0    115      0     10
  Recheck             21   4769      0   3366      0   1015      0    141      0     12      0      0
  Short                0   2901    129    904     40    756     45    113      5     46      2      2
  eolKeepOut           0   7665      0   1335      0   1267      0    117      0     21      0      6
  [INFO DRT-0267] cpu time = 11:22:07, elapsed time = 00:59:46, memory = 31410.52 (MB), peak = 33667.19 (MB)
  Total wire length = 650052 um.
  Total number of vias = 959367.
  [INFO ANT-0002] Found 0 net violations.
  [INFO DPL-0001] Placed 127218 filler instances.

=========================  ==============  ==============
Figure                     route-03        route-04
=========================  ==============  ==============
Router's violations        49,681          32,312
RECTONLY markers           9,750           0
Shorts, metal and cut      6,552           4,943
Iteration time             76.7 min        59.8 min
Threads                    10              12
Peak memory                32.0 GB         33.7 GB
=========================  ==============  ==============

Diagnosis
---------

The narrowed trunk rule removed every RECTONLY marker and a third of all
markers, and the iteration ran 22% faster on 20% more threads. The
router's table is led by the end-of-line keep-out (10,411, 7,665 of them
on M2) and the rechecks on M2 and M3. The marker file
``reports/route_drc.rpt`` holds 31,901 markers, because it stops at 10,000
of one type; of those, 2,512 touch a supply net.
The densest 20 um squares still lie over the work list (x = 100 to 180 um,
y = 40 to 80 um), with 1,470 markers in the worst.

This is one iteration of the router's default 64. Its markers are what
the router repairs in the following iterations, which the route stage
leaves out to fit a working day; the routed database therefore carries
about 32,000 rule violations and about 4,900 shorts into sign-off.

Not covered
-----------

The router's later iterations were not run, so how far they would bring the
count down, and in what time, is not known.
