place-04: SAD negative count one stage later
============================================

This run took commit ``2c89fa1``, where the count of negative lanes in the
refiner's sum of absolute differences moved into the first adder-tree
stage, through synthesis and placement in a fresh clone, as CI runs it.

Report excerpt
--------------

::

  Placed timing, mode func, SS, 5% derate, setup uncertainty 25 ps, hold 8 ps, clocks ideal
  tns max 0.00
  wns max 0.00
  worst slack max 13.54
  worst slack min 24.62
  Cells 73640: LVT 27243, RVT 42182, SLVT 4215 (5.7%)
  stall copy u_stall.tile_miss_copy_refine      into    428.1 ps  out    133.6 ps
  stall copy u_stall.almost_full_copy_fetch     into    157.8 ps  out    197.7 ps

=======================  ==============  ==============
Figure                   place-03        place-04
=======================  ==============  ==============
Worst setup slack        -76.9 ps        +13.5 ps
TNS                      -335.2 ps       0
Failing endpoints        9               0
Worst hold slack         +24.5 ps        +24.6 ps
SLVT share               6.1%            5.7%
=======================  ==============  ==============

The die is 279.936 x 174.960 um (1.6000:1), sized for 54% utilisation of
the synthesized cells with counted scan growth and 15% for repair and the
clock tree, plus the macros. Shift mode meets timing too.

Not covered
-----------

The clocks are ideal, wires are estimated from placement, and no timing
repair has run, so the slack at this stage says only that no path is
structurally too long. The two paths of place-03 that missed by 10 ps and
4 ps now pass on placement alone. Hold at the fast corner is not measured
yet.
