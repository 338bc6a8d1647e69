signoff-05: one make signoff at one commit, from an empty build folder
======================================================================

This run is ``make signoff THREADS=14 SIGNOFF_CORES=14
SIGNOFF_ARGS=--record`` as one command in a fresh clone of commit
``7c51cd4`` (tagged ``v1.0``), with ``build/`` linked to an empty cache
folder, on 15 cores. Every stage ran once, from synthesis to the own
checks, and the command ended with exit status 0 after 3 hours 35
minutes 40 seconds.

The closing build of signoff-04 had been started three times in one clone,
at three commits that changed only the ECO stages. This run repeats it at
one commit with nothing cached.

Stages
------

Times from the logs' write times, on 14 threads (the detailed router
shared the machine with a four-thread trial of the tree and global route
stages, grt-08, and diagnostic sessions for most of an hour)::

  synthesis, floorplan, macros,
  pins, taps, grid and scan          3 min 50 s
  global placement                   7 min 40 s
  detailed placement                 1 min 40 s
  clock trees                        7 min 40 s
  global route                       32 min 50 s
  shift-mode global route check      1 min 20 s
  detailed route and extraction      2 h 1 min 50 s
  ECO, shift then func               9 min 4 s
  final database, GDS, views         5 min 18 s
  sign-off run                       about 15 min (902 s of checks)
  own checks                         about 10 min

``build/flow/logs/route.log``::

  [INFO DRT-0199]   Number of violations = 25606.
  [INFO DRT-0199]   Number of violations = 3307.
  [INFO DRT-0199]   Number of violations = 1936.
  [INFO DRT-0199]   Number of violations = 42.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  Total number of vias = 906532.
  [INFO DRT-0267] cpu time = 23:59:07, elapsed time = 01:59:29, memory = 32856.76 (MB), peak = 37068.51 (MB)
  [INFO ANT-0002] Found 0 net violations.

Result
------

The command's output::

  PASS  slack        36 of 36 items passed, 185 s
  PASS  lvs          7 of 7 items passed, 264 s
  PASS  routing      6 of 6 items passed, 651 s
  PASS  drc          3 of 3 items passed, 702 s
  PASS  ir           2 of 2 items passed, 716 s
  PASS  clocks       13 of 13 items passed, 902 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       37 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS yildun_occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  Own checks: 10 run, 0 failed, 0 not listed

Every stage repeated the closing build exactly. The logs of the global
route, detailed route and ECO stages equal those of grt-07, route-11 and
eco-05 in every figure (the router's markers by iteration, 2,562 hold
buffers, the ECO's swaps), the sign-off report's items differ from
signoff-04's only in the paths of its report files, and the
``runs/signoff.csv`` that this run wrote is byte for byte the committed
one. The figures of signoff-04 in the README and in ``runs/`` are
therefore also this run's.

=========================================  ==========================  ==========================
Figure                                     signoff-04                  signoff-05
=========================================  ==========================  ==========================
Commits                                    c350e85, 14d9b7e, 4743707   7c51cd4
Commands                                   three                       one
Setup func SS, TT, FF (ps)                 +20.8, +183.7, +257.2       +20.8, +183.7, +257.2
Hold func SS, TT, FF (ps)                  +19.4, +11.4, +5.0          +19.4, +11.4, +5.0
Slew, worst (ps)                           316.6 at SS                 316.6 at SS
Port register skew, clk, SS (ps)           37.7                        37.7
IR drop VDD, VSS                           0.957%, 0.662%              0.957%, 0.662%
Power at TT on the workload                77.89 mW                    77.89 mW
Placed cells                               77,794                      77,794
Detailed route                             1 h 41 min 44 s             1 h 59 min 29 s
=========================================  ==========================  ==========================

The detailed router took 18 minutes longer than in route-11 with the same
result, because the grt-08 trial and diagnostic sessions ran beside it.

What was not run
----------------

- The notes of the sign-off run stand as in signoff-04: typical-only SRAM
  views, so paths through them, their power and the IR drop are estimates;
  no LVS deck for ASAP7, so LVS traces the GDS's metal and vias to the
  cells' pins; the DRC deck on 96 of the die's 476 windows.
- The hand-off read-back is handoff-03 and the release run release-02, on
  this run's database.
