signoff-09: the core reset gating of the clk-side handshakes, SIGNOFF PASS
==========================================================================

Release 1.1 let ``lbl_valid``, ``m_axi_arvalid`` and ``m_axi_rready``
stay high for the cycle before the third ``clk`` edge after ``rst_n``
falls, while the synchronized core reset was already asserted, because
each was a register that the reset clears only at the first edge at which
it acts. A last label word transferred at that edge set no ``DONE``.
Commit ``dfb6d13`` drives each of the three ports from its register ANDed
with the inverted synchronized reset. The bench of ``1ce6340`` checks every
reset cycle of every run for the three outputs, counts every last word
transferred at the port, and fails on release 1.1's RTL (38 errors in
``reset_core``, one in ``passthrough``).

This run built the block in a fresh clone at ``/work/r16`` with
``build/`` linked to an empty cache folder, on 15 cores with 12 threads,
in two commands in one build folder. ``make gds views power-sources
THREADS=12`` at ``dfb6d13`` ran from synthesis to the views and ended
with exit status 0. The bench, the documents and the README then moved on
to ``1ce6340``, which changes no input of a flow stage, and ``make
signoff THREADS=12 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` at that commit
ran the sign-off command and the own checks on the same build, with no
stage run again, and ended with exit status 0. Its ``runs/signoff.csv`` is
committed as ``8ab16ed``.

Stages
------

Times from the logs' write times::

  synthesis to scan                  4 min
  global placement                   9 min
  detailed placement                 2 min
  clock trees                        8 min
  global route                       18 min
  shift-mode global route check      2 min
  detailed route and extraction      1 h 42 min
  ECO, shift then func               7 min
  final database, GDS, views         8 min
  sign-off run                       16 min
  own checks                         10 min

The new path from the reset synchronizer's second stage to the three
ports was +13.9 ps on ``m_axi_rready`` at placement with ideal clocks and
+75.5 ps after the clock trees. The global route stage split 10 wide nets,
halved 23 clock leaves and then 8 more in the hold rounds, and ended at
+8.38 ps of setup and +10.00 ps of hold on its estimates, with no
overflow. The detailed router ended with 0 markers after 5 iterations
(24,647, 2,963, 1,767, 34, 0), 882,427 vias, in 1 hour 39 minutes, peak
34.4 GB.

ECO
---

The routed block stood at +20.0 ps of setup at SS and -3.6 ps of hold at
FF in func mode. The port register skew of ``clk`` was 20.2 ps, under
the stage's 36 ps aim, so no clock step was taken, and one flavor step
put ``cfg_clk`` 0.4 ps from ``clk`` where the domains meet. The hold
swaps slowed 51 cells by flavor and left no endpoint under 0 ps::

  Port registers: 949, skew 20.2 ps at u_fetcher.u_tile_engine.u_work_list.block_bank[2259]$_DFF_P_/CLK
  cfg_clk moved by 1 flavor steps, 0.4 ps from clk where the domains meet
  Slowed 51 cells by flavor
  Hold endpoints under 0 ps after the swaps: 0
  Func repair: 0 nets changed, 0 of them to route again
  No net changed in either mode: the routed wires stand

Result
------

The command's output, in part::

  PASS  bench        16 of 16 items passed, 93 s
  PASS  slack        36 of 36 items passed, 226 s
  PASS  gatesim      24 of 24 items passed, 425 s
  PASS  mutants      2 of 2 items passed, 759 s
  PASS  clocks       13 of 13 items passed, 951 s
  SIGNOFF PASS yildun_occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  Own checks: 10 run, 0 failed, 0 not listed

Figures against release 1.1 (signoff-08). Slack, power and IR drop rest
on the SRAM macros' typical-only views and are estimates.

=====================================  ================  ================
Figure                                 signoff-08 (1.1)  signoff-09
=====================================  ================  ================
Func setup, SS                         +23.6 ps          +20.0 ps
Func hold, SS / TT / FF                +18.5 / +12.2 /   +26.2 / +13.1 /
                                       +5.0 ps           +3.9 ps
Output setup, SS                       not listed        +86.2 ps
                                                         (``m_axi_rready``)
Worst slew, SS                         290.6 ps          292.1 ps
Clock slew, TT                         41.4 ps           45.9 ps
Port register skew of ``clk``, SS      31.9 ps           20.2 ps
``cfg_clk`` after ``clk`` where the    +3.4 / +3.5 ps    +0.4 / +3.0 ps
domains meet, SS / FF
Row buffer clocks after their          31.3 ps           75.6 ps
registers, SS
Placed cells                           74,809            75,290
SLVT share                             6.23%             6.44%
Wire                                   738,860 um        745,570 um
Power on the workload, TT              77.62 mW          78.01 mW
Static IR drop, VDD / VSS              1.035 / 0.655%    1.034 / 0.647%
Stock-class DRC markers, not judged    48,569            49,310
Mutants caught, survivors              93.3%, 2          93.3%, 2
=====================================  ================  ================

The worst setup path is again the refiner's capture register into an
aligner row (``capture_left_odd[0]`` to ``g_aligner[0]...high_row[41]``),
and the worst hold path at FF runs from the classifier's insert register
into a work list bank. The worst output path at SS is now the new one,
from the core reset synchronizer through the gate to ``m_axi_rready``,
with 86.2 ps to spare. The row buffers' clocks arrive 75.6 ps after the
mean of their registers at SS (31.3 ps in signoff-08); every path through
them meets setup and hold, and the figure is listed in the README. The
two mutant survivors are the same as in signoff-08 and ``make proof``
still covers both.

Not checked in this run: antenna rules (the kit has none); a third-party
LVS (ASAP7 has no LVS deck, so LVS traced metal and vias to the cells'
pins); the DRC deck outside the 96 of 476 windows that it ran on. A
single ``make signoff`` at one commit from an empty build was not run for
this layout either.
