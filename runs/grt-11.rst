grt-11: the global route stage with the wide-net split and the leaf halving
===========================================================================

This run is the global route stage of commit ``2b92b38``, as ``make
signoff THREADS=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` ran it in a
clone whose stages up to the clock trees had been built from an empty
build folder at commit ``e27c4bd`` (their inputs are the same at both
commits). Two earlier starts of the stage in that clone, at ``e27c4bd``
and ``bc49fcc``, had stopped in the first hold round with EST-0104 (see
signoff-07). The make signoff went on to detailed routing, which ended with 0 markers
after 7 iterations (26,464, 3,114, 1,991, 41, 2, 2, 0) in about 1 hour 45
minutes on 14 threads. Its ECO stage found the routed block at +13.6 ps
of setup at SS and -3.5 ps of hold at FF in func mode; after three clock
flavor steps for the port register skew (33.6 ps), one for ``cfg_clk``
(0.4 ps) and 13 hold swaps, one hold endpoint was still short, and the
stage's hold repair inserted one buffer, which started the router pass
over the routed block that did not converge on signoff-06. The pass was
still running when this record was written.

``build/flow/logs/global_route.log``: before repair, -117.52 ps of setup
and -40.33 ps of hold, as in signoff-07. The stage split 6 wide nets
(``net8688`` with 83 loads at 240.9 ps, and 5 more from 242.2 to 308.2 ps),
halved 6 clock leaves after its first routes (51.2 to 54.9 ps), repaired
setup with 146 buffers and hold with 1,927, then halved 4 more leaves that
the repairs' routes had taken over 50 ps (51.0 to 60.1 ps, the worst a
work list leaf of 19 registers), and one hold round added 15 buffers. It
ended with:

=====================================  ==================  ==================
Figure                                 signoff-07          grt-11
=====================================  ==================  ==================
Setup at SS, global route estimate     +4.84 ps            -2.15 ps
Hold, both corners                     +5.59 ps            +10.01 ps
Hold buffers, func stage               1,340               1,927 and 15
Pins over the slew limit               21 (up to 349.4)    0
Clock leaves over 50 ps                13 (up to 65.7)     0
=====================================  ==================  ==================

Only one endpoint lay below zero on the stage's final estimates
(``report_checks`` at SS on ``global_route.odb``, read after the stage):
the request unit's ``product_high[14]`` at -2.15 ps; the next were the row
schedule's ``group[1]`` at +5.12 ps and ``product_low[15]`` at +5.60 ps.

The shift-mode stage after it added 7 hold buffers and 10 slew buffers and
ended at +9.91 ps of hold. Setup ended 2.15 ps short on the estimates,
7 ps below signoff-07's stage; the extracted wires of signoff-07 gave
4.3 ps more than its estimate (+9.1 ps), and the ECO's setup swaps act on
paths short of 5 ps. The stage took 23 minutes on 14 threads.
