route-07: detailed routing of grt-05, stopped after the first iteration
=======================================================================

This run took grt-05 (placement target density 0.50) through the route stage
of commit ``fb12a20`` with 13 threads and no bound on the router's
iterations. It was stopped after the first iteration, to start again with
the router's state kept after each iteration (route-08), because the first
iteration showed that the route would not end within the working session
and an interrupted route keeps nothing.

Report excerpt
--------------

``build/flow/logs/route.log``::

    Completing 30% with 5716 violations.
    elapsed time = 00:05:32, memory = 23760.41 (MB).
    Completing 80% with 14235 violations.
    elapsed time = 00:36:57, memory = 29684.20 (MB).
  [INFO DRT-0199]   Number of violations = 25273.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0    378      0    403      0     86      0     33      0
  EOL                  0    910      0    176      0    174      0     30      0     18      0      8
  Metal Spacing      358    594      0   1580      0    848      0    333      0    227      0     12
  Recheck             30   4225      0   2812      0    828      0    182      0     65      0      4
  Short                0   1851     93    500     26    484     41    239     16    205      8      0
  eolKeepOut           0   5706      0    674      0    862      0    162      0     66      0     24
  [INFO DRT-0267] cpu time = 11:45:21, elapsed time = 00:57:16, memory = 28513.03 (MB), peak = 32439.11 (MB)
  Total wire length = 755056 um.

=================================  ============  ============
Figure                             route-05      route-07
=================================  ============  ============
Global route                       grt-03        grt-05
Placement target density           0.60          0.50
Threads                            11            13
Pin access                         6.5 min       3.9 min
First iteration, markers           26,506        25,273
First iteration, shorts            3,564         3,463
First iteration, time              69.5 min      57.3 min
First iteration, processor time    12.1 h        11.8 h
Peak memory                        32.0 GB       32.4 GB
Wire length after it               717,272 um    755,056 um
=================================  ============  ============

Diagnosis
---------

The lower density left the first iteration's markers 4.7% lower and its
processor time 3% lower; the shorter wall time comes mostly from the two
more threads. The first iteration routes every net from the global route
and is not where local density tells (route-06 found the correlation in the
third iteration's markers): the second and third iterations, which route
every net again, and the repair after them are. Each of the first three
iterations takes about an hour here, so the route cannot end within one
working session, and a session's end had already cost route-05 its six
hours. The route stage therefore now keeps the router's state after each
iteration (the router's snapshot, ``route_snapshots/drt_iterN.odb``) and
goes on from the newest with ``RESUME=1``: nets with wires are kept through
the router's first three iterations and the repair of markers follows. On
the platform's small example block (gcd, a scratch run) the stage routed
from its global route to 0 markers with three snapshots, resumed from the
third to 0 markers, and stopped with an error when the stamp of its inputs
did not match the snapshots'.

Not covered
-----------

The run was stopped after its first iteration, so it gives no later
iteration's figures.
