handoff-04: signoff-07's views read back, with the clock phase at three corners
===============================================================================

This run read back the hand-off views that signoff-07 wrote from its final
database, the first routed and extracted database with both clock pin
buffers, the SLVT ``cfg_clk`` chain and the fitted late and early views.
It ran ``make -j3 handoff-readback THREADS=1``, then ``make clock-paths
THREADS=1`` and ``make handoff-readback-fails THREADS=1``, in signoff-07's
clone at commit ``6d2a605``, whose scripts are those of the head of
``main`` at the time; no stage ran again. It ran outside CI, beside the
next make signoff's first stages. signoff-07 failed sign-off (a netlist
name and one clock leaf, see its record), so these figures are not those
of a signed-off database.

Read-back
---------

``reports/handoff_readback.rpt``: 1,103 signal pins in the abstract and
the four timing views, 1,105 of 1,105 pins with an access point,
obstructions on M1 to M7 and nothing on M8 or M9. Every port group's
figure from the views lay within -0.1 and 0.0 ps of the block's own
timing without port drivers, at SS and FF, and the read-back passed
(``PASS: hand-off views read back``). Worst groups, in ps from the clock
edge at its source (Func: the block with the specification's drivers;
Undriven: without them; Error: positive where the views are
optimistic)::

  Group             Figure           Corner Ports     Func  Undriven    Views  Drivers    Error
  AXI4 read in      setup, latest    slow     261   1018.2    1019.3   1019.3     -8.5      0.0
  AXI4-Lite in      setup, latest    slow      65   1529.3    1539.1   1539.1    -14.1      0.0
  AXI4-Lite out     output, earliest slow      38    546.8     515.7    515.7     31.2      0.0
  Pass-through in   hold, earliest   slow     288    369.0     358.1    358.1     11.4     -0.1
  Resets            setup, latest    slow       2    731.1     770.7    770.7    -40.0      0.0
  AXI4 read in      setup, latest    fast     261    972.1     972.3    972.3     -3.9     -0.1
  Label stream out  output, earliest fast      34    357.4     343.3    343.3     14.2     -0.1
  Resets            setup, latest    fast       2    814.0     830.0    830.0    -16.0      0.0

Against release 1.0's views (handoff-03: 28 port figures off the block's
by more than 10 ps, up to 34.7 ps optimistic on the ``clk`` ports, 53.9 ps
on the AXI4-Lite inputs, 303.1 ps on the earliest change of the AXI4-Lite
handshake outputs, and the resets allowed 344.2 and 472.9 ps more than the
block's bounds), no figure is on the optimistic side and none is more than
0.1 ps on the safe side. The failure demonstrations failed as they should:
``FAIL: 3 misses`` on the abstract with an obstruction on M8 (``the
abstract obstructs M8``), and ``FAIL: 2 misses`` on the late SS view with
``lbl_valid`` 20 ps early (``the views are 20.0 ps optimistic at
lbl_valid``, and 20.0 ps pessimistic in the early view, which the demo
leaves unchanged against the late one).

Clock phase and the paths between the domains
----------------------------------------------

``reports/port_slack_block_*.txt``, with the block's own constraints
(``func``: the specification's BUFx2 on every port, the edges aligned at
the drivers' inputs) and with the views' constraints (``views``: ideal
drivers, the edges aligned at the pins). Phase is ``cfg_clk`` against
``clk`` at the registers where the domains meet (413 ``clk`` and 352
``cfg_clk`` registers); slack is the worst setup and hold of the register
paths from one domain to the other:

===========================  ============  ============  ============  ============  ============  ============
Figure (ps)                  func SS       func TT       func FF       views SS      views TT      views FF
===========================  ============  ============  ============  ============  ============  ============
Phase                        +0.6          -10.0         -15.5         +4.1          -8.1          -14.4
``clk`` to ``cfg_clk``       292.7, 38.9   479.5, 20.2   584.3, 7.7    301.2, 40.0   484.6, 21.2   587.4, 8.5
``cfg_clk`` to ``clk``       211.9, 81.9   408.0, 47.2   509.9, 16.6   213.1, 90.4   409.0, 52.0   510.7, 19.7
``clk`` to ``clk``           10.1, 21.2    250.8, 11.5   370.3, 4.3    10.1, 21.2    250.8, 11.5   370.2, 4.2
``cfg_clk`` to ``cfg_clk``   838.5, 40.1   1126.6, 23.1  1277.7, 15.1  838.5, 40.1   1126.6, 23.1  1277.7, 15.1
===========================  ============  ============  ============  ============  ============  ============

The phase lies within the specification's 8 ps at SS with and without the
drivers, and every path between the domains meets setup and hold at every
corner in both cases. The drivers add about the same delay to both clocks
(mean register arrival, func against views: ``clk`` +36.9 ps and
``cfg_clk`` +33.4 ps at SS, +15.1 and +14.0 ps at FF), where release 1.0's
added 121.5 and 36.4 ps at SS. Release 1.0 had +2.2 and +87.1 ps of phase
at SS and -54.1 ps of hold from ``clk`` to ``cfg_clk`` without drivers.

``cfg_clk`` does not track ``clk`` from SS to FF: it is 14.4 to 15.5 ps
early at FF. ``make clock-paths`` gives the cause. The ``clk`` path to a
register where the domains meet, nearest their mean, has 12 cells
(352.6 ps at SS) and 73.3 ps of wire; the ``cfg_clk`` path has 25 cells,
21 of them the SLVT delay chain (313.3 ps at SS), and 6.5 ps of wire.
Wire keeps its delay at FF (71.7 ps), so the ``clk`` path keeps 0.65 of
its SS delay and the ``cfg_clk`` path 0.60. On the tree stage's placement
estimates of signoff-06's tree stage, which built the same tree, the same
``clk`` path had 47.8 ps of wire, and the phase at FF was -0.5 ps without
drivers; routing added the difference. At FF the paths between
the domains keep 7.7 ps of hold and more.

The scan inputs without drivers miss hold by 1.0 ps at FF (``Scan in``
under the views' constraints: 296.8 ps setup, -1.0 ps hold), with the
specification's drivers they meet it by 10.2 ps. The AXI4-Lite, pass-through
and AXI4 read inputs keep 2.9, 3.8 and 5.5 ps of hold at FF without
drivers.
