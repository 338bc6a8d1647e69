signoff-07: one make signoff with the wide-net split, failed
============================================================

This run is ``make signoff THREADS=12 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` as one command in a fresh clone of commit
``6d2a605``, with ``build/`` linked to an empty cache folder, on 15 cores.
It is the first run with the global route stage's split of wide nets
(grt-10). Every stage ran once. The command ended with exit status 2
after 2 hours 48 minutes 52 seconds: SIGNOFF FAIL, and 2 of the 10 own
checks failed. It wrote ``runs/signoff.csv`` in its clone, which was not
committed.

Stages
------

Times from the logs' write times::

  synthesis to scan                  2 min 40 s
  global placement                   6 min 10 s
  detailed placement                 1 min 20 s
  clock trees                        6 min
  global route                       15 min 30 s
  shift-mode global route check      1 min 10 s
  detailed route and extraction      1 h 42 min 40 s
  ECO, shift then func               9 min 50 s
  final database, GDS, views         6 min 30 s
  sign-off run and own checks        about 17 min

The global route stage split 6 wide nets, among them the 83-load net of
signoff-06 (estimated at 240.9 ps when the split ran), and ended at
+4.84 ps of setup and +5.59 ps of hold with 1,340 hold buffers; its last
report listed 21 pins over the slew limit (up to 349.4 ps, on a net of 11
loads), which the shift-mode stage's repair with its 10% margins cleared
with 22 buffers. The detailed router ended with 0 markers after 7
iterations (26,641, 3,307, 1,955, 43, 2, 2, 0), 753,437 um of wire and
894,608 vias, in 1 hour 40 minutes, peak 35.0 GB.

The ECO stage found the routed block at +9.1 ps of setup at SS and -5.7
ps of hold at FF in func mode. Seven clock flavor steps brought the port
register skew of ``clk`` from 59.0 to 34.1 ps, one flavor step brought
``cfg_clk`` to 0.4 ps from ``clk`` where the domains meet at SS, and 32
hold swaps brought hold at FF to +1.9 ps. No net changed, so the routed
wires stood, and nothing over the slew limit remained. This is the
first build since release 1.0 that came through the ECO.

Result
------

The command's output, in part::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 1 of 78547 loaded nets have no or partial parasitics (unrouted or open?): split_wide15807
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 62.511 ps (at most 60), u_fetcher.u_tile_engine.u_work_list.block_bank[716]$_DFF_P_/CLK; 3 of 16282 pins over
  SIGNOFF FAIL yildun_occ (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks
  Own checks: 10 run, 2 failed, 2 not listed

Two causes:

- The wide-net split named its buffers and their output nets from the same
  base (``insert_buffer -buffer_name split_wide -net_name split_wide``),
  and one buffer and one net came out as ``split_wide15807``. Verilog
  gives both one name space, so every check that reads the final netlist
  with Yosys (gatesim, equiv, rtl, structure, crossings, power, ir) and
  the own scan shift check with Icarus stopped on it; the parasitics check
  missed that net. The wiring itself was whole (routing: 0 opens).
- One clock leaf of the work list, 17 registers behind
  ``g_entry[25].block_clock``, reached 62.5 ps of clock slew at TT against
  60 ps. The tree stage had estimated it at 35.8 ps at SS; the global
  routes took it the long way (65.7 ps at SS on their estimate). A flavor
  swap of its BUFx12 and of its registers, which keeps the wires, gave
  60.5 ps at best. On signoff-06's routes, with the same tree, a different
  leaf of the work list (``g_entry[20]``) had reached 72.5 ps at TT.

The checks that ran gave: func setup +10.1 ps at SS (``u_refiner``'s
capture shift register into an aligner row), hold +4.3 ps at FF (the
lookup's complete mask into a work list mask register), +21.2 ps at SS;
shift-mode setup +1,918.4 ps; slew 281.9 ps at worst (316.6 ps in release
1.0); port register skew of ``clk`` 34.1 ps at SS (37.7 ps), of
``cfg_clk`` 3.9 ps; 0 router markers, shorts or opens; 0 DRC markers in
the judged rules; LVS passed. The own clock report gave ``cfg_clk`` 0.4 ps
after ``clk`` where the domains meet at SS and 15.9 ps before it at FF,
with the specification's drivers. Power and IR drop were not measured.

Worst setup path
----------------

``report_checks`` at SS on the final database and SPEF, func constraints
(read after the run, outside make), gives the sign-off command's worst
setup path, +10.1 ps, in part::

  461.8 ^ u_refiner.u_schedule.capture_shift[3]$_DFF_P_/CLK
  530.7 ^ .../QN (SDFHx1_ASAP7_75t_L)                       68.9
  582.7 ^ place8794/Y (BUFx2_ASAP7_75t_L)                    52.0
  624.6 v _068347_/Y (INVx1_ASAP7_75t_R)                     41.9
  689.2 v place8639/Y (BUFx10_ASAP7_75t_L)
  743.2 v wire15802/Y (BUFx16f_ASAP7_75t_R), 81 loads, 62.7 fF
  919.6 v _068675_/Y (OA211x2_ASAP7_75t_R)                  176.4
  1195.0 ^ u_refiner.g_aligner[0].u_aligner.high_row[36]$_DFF_P_/D
  capture clock 1236.4 ps, required 1205.0 ps

The path is an aligner select, broadcast from the schedule's capture
shift register to 81 OA211x2 inputs (net ``net15797``, driven by
``wire15802``, a BUFx16f that a repair after the split inserted; the
database does not say which). The global route stage's split did not
touch this net, whose slew stayed under its 240 ps threshold; it split
``net8688``, whose far 41 loads hang on ``split_wide15807``. The wire to
the far load and the OA211x2 take 176.4 ps. Release 1.0's worst setup path
(+20.8 ps) was not read for comparison. The launching register's clock arrives 461.8 ps
after the edge and the capturing one's 347.5 ps after the next, 114 ps
of skew against the path: the launching branch passes five of the tree
builder's balancing buffers (``delaybuf_*``) before its clock gate, the
capturing branch none. The next run's figure is read the same way.

What followed
-------------

Commit ``36adf82`` gives the split's nets their own base name, and makes
the global route stage halve each clock leaf whose registers' clock slew
is estimated over 50 ps at SS on the global routes, with a second buffer
on the same input net for the farther half. On this run's global routes
13 leaves were over 50 ps; on its extracted wires they kept 0.61 to 0.95
of that estimate at TT, and every other leaf stayed under 39.4 ps. A start
of the next make signoff at that commit halved 6 leaves after the first
routes, but not the one that had failed here, which was under 50 ps on
the first routes and reached 65.7 ps only on the routes of the later
repairs. That start was stopped in its global route stage, and commit
``e27c4bd`` halves the leaves in each hold round as well: applied to this
run's global route database, the first round halved 11 leaves, the
failing one among them, and left none over 50 ps, with setup and hold
unchanged (+4.84 and +5.59 ps). In that trial no hold round repaired
anything after the halving; in the next make signoff's start at
``e27c4bd`` the first hold round did, and the resizer stopped with
EST-0104 (inconsistent parasitics state), because the halving's new nets
had no parasitics yet. Commit ``bc49fcc`` gave the halving an
incremental route and a new estimate of its own before each hold round,
and the same make signoff, run again from its global route stage, stopped
with EST-0104 in the same place. Two trials on this run's global route
database showed the cause: the estimator marks the nets of direct
database edits invalid once ``estimate_parasitics`` has run, until a
resizer command ends; a halving after ``estimate_parasitics`` stopped the
next repair with EST-0104 whether the repair ran inside an incremental
route or not, and a third trial with each halving after a
``repair_timing`` ran clean through two rounds (26 and 41 leaves halved
at 45 and 40 ps, three hold repairs). Commit ``2b92b38`` runs
``repair_design`` before each halving.
