grt-10: splitting the wide nets whose slew estimate is least to be trusted
==========================================================================

On signoff-06's extracted wires a BUFx5 from the placement stage's repair
(``place8688``) drove 83 loads at up to 334.2 ps against the kit's 320 ps
limit, and the ECO's buffer for it needed a router pass that did not
converge. grt-09 showed that a margin on every net costs too much. This
trial asked which nets the global route's estimate misjudges, and tried a
repair of those only. It ran outside make, on signoff-06's databases, in a
scratch folder, on 3 and 12 threads.

Estimate against extraction
---------------------------

signoff-06's ``global_route_shift.odb`` was timed twice at SS in func: on
its global route estimates (``estimate_parasitics -global_routing``), and
on the SPEF that the ECO stage had extracted from its ``route.odb``, which
has the same netlist. Every net with a load pin over 270 ps extracted:

=========================================================  ==========  ============  =====
Net (load pin)                                             Estimated   Extracted     Loads
=========================================================  ==========  ============  =====
``net8688`` (``_089426_/C``)                               271.7 ps    334.2 ps      83
``u_fill.u_even_gate.enable`` (clock gate ENA)             272.4 ps    295.5 ps      1
``u_passthrough.west_stage[181]`` (``place9341/A``)        275.9 ps    289.2 ps      1
``net10136`` (``_086909_/A1``)                             242.5 ps    285.6 ps      26
``u_work_list.read_block[54]`` (a register's D)            226.1 ps    284.2 ps      2
``_000947_`` (``place10415/A``)                            253.9 ps    278.2 ps      12
``net9485`` (``wire1820/A``)                               269.1 ps    276.2 ps      1
=========================================================  ==========  ============  =====

The estimate fell short by 3 to 26%, and only the 83-load net went over
the limit. The nets with many loads were among those furthest off. At the
placement stage 174 signal nets had more than 40 loads and 41 more than
64, so a fanout limit would have changed far more than the one net.

The split
---------

The global route stage now gives each net of more than 24 loads whose
estimated slew exceeds 240 ps (three quarters of the limit) a buffer at
the centre of its farther half, the halves taken across the longer side of
the loads' box. The buffer is the driver's own cell when the driver is a
buffer, else a BUFx4f, and the stage's timing repair resizes it after.
Applied to signoff-06's ``global_route.odb`` after a ``repair_design``,
with an incremental global route and ``detailed_placement``:

===========================  =====  ============  ===========  ===========
Net                          Loads  Estimated     Far loads    Distance
===========================  =====  ============  ===========  ===========
``net8688``                  83     271.7 ps      41, BUFx5    25.6 um
``net8627``                  44     308.9 ps      22, BUFx2    52.1 um
``net10136``                 26     242.5 ps      13, BUFx5    34.8 um
``insert_block[16]``         32     262.0 ps      16, BUFx4f   44.7 um
===========================  =====  ============  ===========  ===========

``net8688``'s worst load slew went from 271.7 to 109.9 ps estimated, and
setup stayed at +5.72 ps at SS. Hold fell from +6.76 to -4.35 ps, since
the trial ran the split after the stage's hold repair; in the stage it
runs before the setup and hold repairs. Placement moved 2.6 um in all.
Extracted figures with the split come from the next make signoff only.
