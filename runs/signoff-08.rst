signoff-08: release 1.1, with the status crossing fix, SIGNOFF PASS
===================================================================

This run built the block in a fresh clone with ``build/`` linked to an
empty cache folder, on 15 cores with 12 threads, in two commands in one
build folder. ``make gds views power-sources THREADS=12`` at commit
``868c595`` ran from synthesis through detailed routing and stopped in the
ECO stage, which crashed (signal 6, an OpenSTA assertion) in its new list
of the hold misses left after the swaps: the list read the cells of its
paths after a setup query had timed the block again and ended them.
Commit ``7468e69`` mends the list and adds the register and clock buffer
flavor step below. Between the two commits no input of a stage before the
ECO changed. ``make signoff THREADS=12 SIGNOFF_CORES=14
SIGNOFF_ARGS=--record`` at ``7468e69`` in the same clone then ran both ECO
stages again, the final database, GDS, views, the sign-off command and the
own checks, and ended with exit status 0. Its ``runs/signoff.csv`` is
committed as ``7b1d7e3``.

Stages
------

Times from the logs' write times::

  synthesis to scan                  3 min
  global placement                   6 min
  detailed placement                 2 min
  clock trees                        6 min
  global route                       13 min
  shift-mode global route check      1 min
  detailed route and extraction      1 h 57 min
  ECO, shift then func (second run)  8 min
  final database, GDS, views         2 min
  sign-off run                       about 16 min
  own checks                         about 9 min

The global route stage split 9 wide nets, halved 8 clock leaves (7, then 1
in the hold rounds), left no leaf over its 50 ps estimate and ended at
+7.86 ps of setup and +9.12 ps of hold on its estimates. The detailed
router ended with 0 markers after 7 iterations (24,854, 3,383, 1,883, 44,
3, 3, 0), 738,860 um of wire and 880,997 vias, in 1 hour 55 minutes,
peak 34.3 GB.

ECO
---

The shift session changed no net. In func mode the routed block stood at
+23.6 ps of setup at SS and -2.3 ps of hold at FF. Two clock flavor steps
brought the port register skew of ``clk`` from 45.1 to 31.9 ps, one step
put ``cfg_clk`` 3.4 ps from ``clk`` where the domains meet, and 16 hold
swaps left one endpoint under 0 ps, which the second round, with 8 ps of
setup kept, could not mend::

  Hold endpoints under 0 ps after the swaps: 1
    u_fetcher.u_tile_engine.u_lookup.g_tag[1].g_slot[8].stored_row[4]$_DFF_P_/SI -0.0 ps:
    input11472 BUFx2_ASAP7_75t_R 245.4, hold14156 BUFx2_ASAP7_75t_R 245.4

The path runs from ``scan_in[31]`` through two RVT buffers to a tag
register's scan input, -0.04 ps at FF, so no cell on it has a slower
flavor. On grt-11's database a miss of this kind had gone to
``repair_timing -hold``, whose one buffer started the router's pass over
the whole block, which did not converge. The new step tries the other
flavors of the capturing register, then the faster flavors of the clock
buffer that drives it::

  Register flavor for hold at ...stored_row[4]$_DFF_P_/SI: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_L, -0.0 ps
  Clock buffer flavor for hold at ...stored_row[4]$_DFF_P_/SI:
    clkbuf_1_1__f_u_fetcher.u_tile_engine.u_lookup.g_tag[1].g_slot[8].tag_clock BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 0.9 ps
  Hold endpoints under 0 ps after the swaps: 0
  Func repair: 0 nets changed, 0 of them to route again
  No net changed in either mode: the routed wires stand

Result
------

The command's output, in part::

  PASS  bench        16 of 16 items passed, 77 s
  PASS  mutants      2 of 2 items passed, 704 s
  PASS  slack        36 of 36 items passed, 150 s
  PASS  clocks       13 of 13 items passed, 794 s
  PASS  electrical   13 of 13 items passed, 148 s
  PASS  routing      6 of 6 items passed, 610 s
  PASS  drc          3 of 3 items passed, 649 s
  PASS  ir           2 of 2 items passed, 674 s
  SIGNOFF PASS yildun_occ: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  Own checks: 10 run, 0 failed, 0 not listed

The lock check was not applicable because the clone stood outside the
project's own folder; the release run (release-03) compared it and passed.
Figures against release 1.0 (signoff-05). Slack, power and IR drop rest on
the SRAM macros' typical-only views and are estimates.

=====================================  ================  ================
Figure                                 signoff-05 (1.0)  signoff-08 (1.1)
=====================================  ================  ================
Func setup, SS                         +20.8 ps          +23.6 ps
Func hold, SS / TT / FF                +19.4 / +11.4 /   +18.5 / +12.2 /
                                       +5.0 ps           +5.0 ps
Worst slew, SS                         316.6 ps          290.6 ps
Clock slew, TT                         48.9 ps           41.4 ps
Port register skew of ``clk``, SS      37.7 ps           31.9 ps
``cfg_clk`` after ``clk`` where the    +1.8 / -19.0 ps   +3.4 / +3.5 ps
domains meet, SS / FF
Placed cells                           77,794            74,809
SLVT share                             6.61%             6.23%
Wire                                   756,749 um        738,860 um
Power on the workload, TT              77.89 mW          77.62 mW
Static IR drop, VDD / VSS              0.957 / 0.662%    1.035 / 0.655%
Stock-class DRC markers, not judged    48,054            48,569
Mutants caught, survivors              96.7%, 1          93.3%, 2
=====================================  ================  ================

The worst setup path is the refiner's capture register into an aligner
row (``capture_left_odd[1]`` to ``g_aligner[1]...low_row[43]``), and the
worst hold path at FF a tile beat register into the fill's odd row. The
``cfg_clk`` match now holds over the corners on the routed wires, with the
SLVT delay chain and the same BUFx12 pin buffer on both clock pins.

The second surviving mutant (survivor 33, the work list's ``insert_ready``
stuck at 1 in the row schedule's insert count) appeared with the changed
RTL, whose hash draws other mutants. ``make proof`` shows that it changes
no port with one classifier lane (``tests/cases/work_list_room.sby``).

Not checked in this run: the lock (see above); antenna rules (the kit has
none); a third-party LVS (ASAP7 has no LVS deck, so LVS traced metal and
vias to the cells' pins); the DRC deck outside the 96 of 476 windows that it ran on.
