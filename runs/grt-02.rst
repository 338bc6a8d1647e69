grt-02: global route of cts-03
==============================

This run took cts-03 through the global route stage of commit ``02199b9``
(``flow/global_route.tcl``: layer adjustment 0.25 on M2 to M7, repair of
design, setup and hold on routed estimates at both corners).

Report excerpt
--------------

``build/flow/logs/global_route.log``::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              920200        308380           33.51%             0 /  0 /  0
  M3             1253495        316613           25.26%             0 /  0 /  0
  M4              969024        269272           27.79%             0 /  0 /  0
  M5             1065041         75729            7.11%             0 /  0 /  0
  M6              798357        141783           17.76%             0 /  0 /  0
  M7              803435          5919            0.74%             0 /  0 /  0
  Total          5809552       1117696           19.24%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 781763 um
  Global route before repair
  tns max -1974.39
  worst slack max -39.12
  worst slack min -3.14
  [INFO RSZ-0046] Found 467 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 465 hold buffers.
  Global route after repair
  tns max 0.00
  worst slack max 8.26
  worst slack min 8.59

=======================  ==============  ==============
Figure                   grt-01          grt-02
=======================  ==============  ==============
Overflow                 0               0
Usage                    18.87%          19.24%
Wirelength               766,985 um      781,763 um
Setup before repair      -24.2 ps        -39.1 ps
Setup after repair       +9.0 ps         +8.3 ps
Hold after repair        -0.4 ps         +8.6 ps
Cells after repair       83,539          85,498
=======================  ==============  ==============

The cell count is the detailed placer's, which leaves out the 5,499 taps and the nine macros (the database holds 91,006 instances). After
repair the stage's check lists 25 pins whose slew exceeds the 320 ps limit
by up to 26.7 ps, all on cells ``_0760xx_`` and ``_0761xx_``.

Diagnosis
---------

The signal layers are used unevenly: M2 to M4 carry 25 to 34% of their
capacity and M5 to M7 carry 1 to 18%. Detailed routing works on the low
layers' crowding at the cells' pins; moving long nets up with larger
adjustments on M2 to M4 is the next change to judge at this stage.

Trial: layer adjustments
------------------------

Global routing alone (no repair) was run again on the tree's database with
adjustments of 0.5 on M2, 0.4 on M3 and M4 and 0.15 on M5 to M7, with four
threads while detailed routing ran, to judge the change at this stage::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              610197        234175           38.38%             0 /  0 /  0
  M3              960085        259238           27.00%             0 /  0 /  0
  M4              754332        271629           36.01%             0 /  0 /  0
  M5             1205891        140757           11.67%             0 /  0 /  0
  M6              912771        211489           23.17%             0 /  0 /  0
  M7              918760         11232            1.22%             0 /  0 /  0
  Total          5362036       1128520           21.05%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 789618 um

Demand on M2 fell by 24% (308,380 to 234,175) and on M3 by 18%, M5 and M6
took it, wirelength rose by 1.0%, and nothing overflowed. Whether this
shortens detailed routing is not known: it is for the next pass, judged
by the router's time and markers. The trial's script was not committed;
the change, if taken, goes into ``flow/global_route.tcl``.

Not covered
-----------

Wires are global routes, not detailed ones.
