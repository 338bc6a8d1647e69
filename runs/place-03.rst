place-03: registered R beat and label outputs
=============================================

This run took the RTL of place-02 with every accepted R beat registered
before it is decoded and the label stream driven from an output register
(commit ``bee7c8a``), through the same flow in a fresh clone with an empty
home folder, as CI runs it. The function checks (design, bench, coverage,
mutants), the placed-design check and its failure demonstration passed in
the same run.

Report excerpt
--------------

::

  tns max -335.23
  wns max -76.90
  worst slack min 24.53
  Cells 73755: LVT 27453, RVT 41774, SLVT 4528 (6.1%)

=======================  ==============  ==============
Figure                   place-02        place-03
=======================  ==============  ==============
WNS                      -321.6 ps       -76.9 ps
TNS                      -3,162.4 ps     -335.2 ps
Failing endpoints        64              9
=======================  ==============  ==============

Cause
-----

Every R-channel path now passes. Nine endpoints still fail:

==============================================  ============  ============================
Endpoints                                       Worst slack   Cause
==============================================  ============  ============================
``u_sad.difference_negative[4:0]``              -76.9 ps      16 subtractions and a serial
                                                              count of negative lanes in
                                                              one stage
``u_origin.product[17]``                        -10.1 ps      origin multiply
``u_window.lane_neighbourhood`` (three bits)    -4.2 ps       window shift
==============================================  ============  ============================

The path into the difference register ran from the aligner's capture
register through 24 cells, 918.5 ps of arrival against 841.6 ps required.

Fix
---

The difference register now holds the 16 sign bits, and their count joins
the first adder-tree stage. The other two miss by less than the repair that
follows the clock tree recovers, so they are left to it.

The early check in this run failed on the scan data ports in func mode,
which had an input delay in the SDC but no budget in the configuration. The
configuration now states it (commit ``5ac021b``), and the early check passed
on the placed database of place-02.
