route-08: detailed routing of grt-05 with the router's state kept
=================================================================

This run takes grt-05 through the route stage of commit ``a3f30ca``
(``make build/flow/route.odb THREADS=14``), with no bound on the router's
iterations and the router's state written after each iteration to
``build/flow/route_snapshots/``. It ran to the router's own end; its
snapshots after each iteration are kept in the build cache.
A clone of the tree ran CI beside it at the lowest priority for its first
70 minutes.

Report excerpts
---------------

``build/flow/logs/route.log``::

  Route started from the global route
  [INFO DRT-0199]   Number of violations = 25273.
  [INFO DRT-0267] cpu time = 10:56:51, elapsed time = 00:50:08, memory = 29269.82 (MB), peak = 32817.16 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
    Completing 60% with 13058 violations.
    elapsed time = 00:42:27, memory = 35750.67 (MB).
    Completing 80% with 7135 violations.
    elapsed time = 00:57:52, memory = 36281.55 (MB).
  [INFO DRT-0199]   Number of violations = 3162.
  Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     M7
  CutSpcTbl            0      0      0    118      0     62      0     14      0      0
  EOL                  0    123     27      0     32      0      1      0      1      0
  Metal Spacing      166     54    462      0    118      0     58      0     15      2
  Recheck             14    440    327      0     39      0      0      0      0      0
  Short                0     71     68      2     35      1      7      0      1      0
  eolKeepOut           0    621    137      0    125      0     18      0      3      0
  [INFO DRT-0267] cpu time = 17:16:08, elapsed time = 01:18:02, memory = 32353.24 (MB), peak = 36816.98 (MB)
  Total wire length = 752579 um.
  [INFO DRT-0195] Start 2nd optimization iteration.
  [INFO DRT-0199]   Number of violations = 1879.
  Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0     62      0     33      0      9      0      1
  EOL                  0     79     15      0     13      0      0      0      0      0
  Metal Spacing       79     29    297      0     65      0     23      0      8      0
  Recheck              7    330    231      0     23      0      0      0      0      0
  Short                0     36     41      0     25      0      0      0      0      0
  eolKeepOut           0    354     58      0     61      0      0      0      0      0
  [INFO DRT-0267] cpu time = 12:20:58, elapsed time = 00:56:15, memory = 31200.68 (MB), peak = 36816.98 (MB)
  Total wire length = 752067 um.
  [INFO DRT-0195] Start 3rd optimization iteration.
  [INFO DRT-0199]   Number of violations = 63.
  Viol/Layer          M1     M2     M3     M4
  EOL                  0      2      1      0
  Metal Spacing        2      2      8      5
  Recheck              0      9     16      4
  Short                0      1      1      3
  eolKeepOut           0      6      3      0
  [INFO DRT-0267] cpu time = 05:57:17, elapsed time = 00:28:20, memory = 30692.64 (MB), peak = 36816.98 (MB)
  Total wire length = 752083 um.
  [INFO DRT-0195] Start 4th guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 2.
  ... (2 after every iteration from the seventh on)
  [INFO DRT-0198] Complete detail routing.
  Total wire length = 752091 um.
  Total number of vias = 908577.
  [INFO DRT-0267] cpu time = 48:31:11, elapsed time = 04:09:39, memory = 30632.37 (MB), peak = 36816.98 (MB)
  [INFO ANT-0002] Found 0 net violations.
  [INFO DPL-0001] Placed 126647 filler instances.

``build/flow/reports/route_drc.rpt-37.rpt``::

  violation type: Metal Spacing
  	srcs: inst:u_refiner.g_cache\[2\].u_cache.u_macro net:u_refiner.g_aligner\[0\].u_aligner.even_word\[0\]
  	bbox = (214.5460, 120.5760) - (214.5820, 120.6240) on Layer M4
  violation type: Metal Spacing
  	srcs: inst:u_refiner.g_cache\[3\].u_cache.u_macro net:u_refiner.g_aligner\[0\].u_aligner.odd_word\[0\]
  	bbox = (234.5760, 120.5760) - (234.6120, 120.6240) on Layer M4

``scripts/marker_density.py`` on grt-05's cells and this run's marker
report after the second iteration (``route_drc.rpt-1.rpt``)::

  3162 markers, 100 squares of 20 um with a quarter or more free of macros
  utilisation  squares  markers  markers a square
  0.40-0.45        5      175              35.0
  0.45-0.50       17      726              42.7
  0.50-0.55       17     1102              64.8
  0.55-0.60        7      517              73.9
  0.60-0.65        1       41              41.0

The same script on grt-03's cells and route-05's report after its second
iteration gives 57.7 markers a square at 0.50 to 0.55, 67.2 at 0.55 to 0.60,
111.7 at 0.60 to 0.65 and 96.0 at 0.65 to 0.70.

=================================  ============  ============
Figure                             route-05      route-08
=================================  ============  ============
Placement target density           0.60          0.50
Threads                            11            14
First iteration, markers           26,506        25,273
First iteration, time              69.5 min      50.1 min
Second iteration, markers          3,635         3,162
Second iteration, shorts           236           185
Second iteration, time             107.2 min     78.0 min
Second iteration, processor time   18.7 h        17.3 h
Third iteration, markers           2,632         1,879
Third iteration, shorts            173           102
Third iteration, time              68.5 min      56.3 min
Fourth iteration, markers          not run       63
Fourth iteration, time             not run       28.3 min
Peak memory                        36.1 GB       36.8 GB
=================================  ============  ============

Diagnosis
---------

The lower density took 13% off the second iteration's markers and 22% off
its shorts, and 8% off its processor time; the rest of the shorter wall
time is the three more threads. Squares at a given utilisation fail about as
often as before (64.8 markers a square at 0.50 to 0.55 against 57.7): the
lower target moved the fetcher's squares down the scale, from 0.60 to 0.70
into 0.45 to 0.60, without making the fetcher's logic easier to route, and
its squares in the south of the core still lead (155 markers at
(60, 20) um). The third iteration, the last that routes every net again,
left 1,879 markers (29% fewer than route-05's) and 102 shorts (41% fewer)
in 56 minutes. The fourth, the first to repair markers alone, left 63
(5 shorts) in 28 minutes. The next three left 7, 3 and 2, and from the
seventh on every iteration (under a minute each) left the same 2 markers,
until the router ended by itself after 4 hours 10 minutes of detailed
routing (48.5 processor hours, 36.8 GB at its peak). The stage then wrote
``route_detailed.odb``, found no antenna violation in the platform's
rules, filled the rows and wrote ``route.odb``, which the build cache
keeps.

Both lie on M4 at y = 120.576 um, where each frame B tile cache meets the
frame A cache above it: ``flow/macros.tcl`` stacks the two caches of a
column with no gap, and the wire of the aligner's word bit 0 at the
abutment keeps too little space to the cache. The cause is the floorplan,
not density; the fix is a gap between the stacked caches, which moves the
macros and so rebuilds from the macro stage. The router's own end left
these 2 markers, and the ECO's router would meet them again.

Not covered
-----------

The routed database has not been through the ECO stages, the final stage
or a sign-off run; its 2 markers stand.
