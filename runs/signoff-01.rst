signoff-01: first whole sign-off run of the routed block
========================================================

This run is ``make -j2 signoff THREADS=6 SIGNOFF_CORES=14
SIGNOFF_ARGS=--record`` on commit ``ee3162d``, in a build folder that began
empty this day: synthesis to placement (place-05), the tree (cts-03),
global route (grt-02), one detailed iteration and fill (route-04), then the
final database, SPEF, GDS, both timing views and the feed points, and
``signoff run signoff/yildun_occ.toml`` whole, in modes func and shift at
the SS, TT and FF corners. It took 2,235 s (37 minutes) on 14 cores. The
pending list of that commit held only the ``rtl`` row, so the verdict is
FAIL, not OPEN. ``runs/signoff.csv`` was written by this run.

The design is flat: the level's own timing below is its flat timing.

Tool lines
----------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 70 s
  PASS  placement    4 of 4 items passed, 73 s
  PASS  structure    7 of 7 items passed, 85 s
  PASS  design       14 of 14 items passed, 98 s
  PASS  bench        15 of 15 items passed, 124 s
  PASS  grid         7 of 7 items passed, 145 s
  PASS  coverage     3 of 3 items passed, 195 s
  PASS  crossings    4 of 4 items passed, 211 s
  PASS  equiv        6 of 6 items passed, 254 s
  PASS  parasitics   3 of 3 items passed, 478 s
  FAIL  electrical   11 of 13 items passed, 479 s
          fail slew/func/FF: 75 pins over; worst _068996_/A1 0.3354 ns (at most 0.32), _068642_/C 0.3354 ns (at most 0.32)
          fail slew/shift/FF: 75 pins over; worst _068996_/A1 0.3354 ns (at most 0.32), _068642_/C 0.3354 ns (at most 0.32)
  FAIL  slack        32 of 36 items passed, 494 s
          fail hold/func/FF: -0.004979 ns (at least 0), u_fetcher.u_axi_read.tile_beat_data[149]$_DFF_P_/QN to u_fetcher.u_tile_engine.u_fill.even_row[75]$_DFF_P_/D; 10 of 34400 endpoints miss, by 0.01955 ns in all
          fail hold/shift/SS: -0.050084 ns (at least 0), cfg_rst_n to u_cfg_reset_sync.stage_first$_DFF_P_/D; 2 of 34402 endpoints miss, by 0.08302 ns in all
          fail hold/shift/TT: -0.039285 ns (at least 0), cfg_rst_n to u_cfg_reset_sync.stage_first$_DFF_P_/D; 2 of 34402 endpoints miss, by 0.06813 ns in all
          fail hold/shift/FF: -0.029323 ns (at least 0), cfg_rst_n to u_cfg_reset_sync.stage_first$_DFF_P_/D; 12 of 34402 endpoints miss, by 0.07494 ns in all
  PASS  corners      11 of 11 items passed, 498 s
  PASS  macros       15 of 15 items passed, 575 s
  PASS  gatesim      22 of 22 items passed, 595 s
  FAIL  lvs          6 of 7 items passed, 667 s
          fail shorts: 1920 shorts: m_axi_rdata[24] to row_write_data[0], m_axi_rdata[98] to net10433, ... and 1915 more
  PASS  power        4 of 4 items passed, 957 s
  FAIL  rtl          6 of 7 items passed, 1325 s
          fail pending/*: nothing fails under the pending row yildun_occ:rtl: remove the row
  PASS  ir           2 of 2 items passed, 1612 s
  FAIL  drc          3 of 19 items passed, 1623 s
          note: the deck ran on 101 of the die's 504 windows; --seed draws others
          note: 52731 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1652 s
  PASS  exceptions   3 of 3 items passed, 2086 s
  PASS  constrained  19 of 19 items passed, 2087 s
  PASS  clocks       13 of 13 items passed, 2087 s
  PASS  sdc          21 of 21 items passed, 2089 s
  FAIL  routing      4 of 42 items passed, 2235 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       31 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL yildun_occ (not signed off): 22 passed; failed: rtl, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check's 38 failing items are rules by layer of the router's own
checker (such as ``rules/Lef58EolKeepOut/M2``, 7,584) and ``shorts``
(3,680); its items ``opens`` (0 of 87,753 signal nets) and ``inside``
passed. The drc check's 16 failing items are the deck's rules M2.S.6,
M3.S.6, M4.AUX.3, M4.S.1, M4.S.2, M5.AUX.3, M5.S.2, M6.S.1, M6.S.2, M7.S.1,
M7.S.2, V3.W.1, V4.S.1-2-3, V4.W.1, V5.S.1-2-3 and V6.S.1-2-3.

Figures
-------

From ``build/signoff/yildun_occ/report.json``. Slack in ps; setup at the
func mode's 888.9 ps period, with 5% derate and the specification's
uncertainty.

==========  ======  ============  ==========
Mode        Corner  Setup WNS     Hold WNS
==========  ======  ============  ==========
func        SS      +12.1         +20.2
func        TT      +212.8        +6.4
func        FF      +282.8        -5.0
shift       SS      +2,006.0      -50.1
shift       TT      +2,121.2      -39.3
shift       FF      +2,186.0      -29.3
==========  ======  ============  ==========

Setup TNS is 0 in every mode and corner (no setup item failed). Hold TNS is
-19.6 ps in func at FF (10 endpoints), and -83.0, -68.1 and -74.9 ps in
shift at SS, TT and FF.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Router's checker                    20,649 markers, 3,680 shorts, 0 opens
DRC deck                            835 markers in 16 rules (101 of 504 windows)
LVS trace                           1,920 shorts
Static IR drop, VDD                 1.165% (8.16 mV), limit 1.5%
Static IR drop, VSS                 0.772% (5.41 mV), limit 1.5%
Power, workload at TT               77.28 mW (macros 52.32, clock 8.11, leakage 1.30)
clk skew, latency at SS             79.3 ps, 434.1 ps (``clock_skew_ns``, ``clock_latency_ns``)
Port register skew                  29.4 ps worst, limit 44.4 ps for clk
Clock slew at TT                    56.4 ps, limit 60 ps
Placed cells                        85,498 (62,181 logic cells)
Synthesized cells                   67,103
Utilisation                         55.35%
Die                                 279.936 x 174.960 um, 48,977.6 um2
Wire length                         650,053 um, 959,367 vias
Coverage                            99.62% of lines, 99.34% of branches
Mutants                             96.7% of all, 95.0% in control
==================================  ==========================================

Own checks
----------

``scripts/own_checks.sh`` ran after the sign-off run on the same database
(a first attempt was stopped when a parallel make of the figure scripts
began rebuilding the route stage after a comment edit; it was run again
whole). From its logs in ``build/own_checks/``::

  scan_shift_tb: shifting 1092 clocks through 32 chains, longest 514 flops
  SCAN SHIFT PASS
  scan_shift: chain 5 failed on the deliberate fault, as it must (1 chain(s) failed)
  xcheck: 11 control outputs sampled in 1248 cycles, none unknown
  XCHECK PASS
  SLVT share   6.05% of standard cells (limit 28%)
  PASS: clock trees measured
  PASS: the stall paths are ordinary single-cycle paths with positive slack

The clock report on the extracted database gives ``clk`` registers 79.3 ps
of skew and 421.0 ps mean latency at SS (49.4 and 238.2 ps at FF), the
macros' clock pins 313.5 to 463.5 ps at SS, and ``cfg_clk`` 434.1 ps mean
at SS, 23.7 ps after ``clk`` where the domains meet (9.1 ps at FF). The stall
paths have setup slack of +206.2 ps into and +61.9 ps out of the copies at
SS and hold slack of +42.1 and +46.8 ps at FF.

Not covered
-----------

The drc check samples 101 of the 504 windows, so the deck's count is of
those windows only. The macros have typical views only, so paths through
them, their power and the IR drop are estimates, as the run's notes say.
The project's own checks ran after this run, not in it; see the README.
