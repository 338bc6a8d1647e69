handoff-06: read-back of signoff-09's views, and the clock phase
================================================================

This run is ``make -j 3 handoff-readback-fails THREADS=1`` (which makes
``handoff-readback`` first), then ``make clock-paths THREADS=1``, in the
clone of signoff-09 on its final database, SPEF and views, after the
sign-off run and beside the release run release-04. Both commands ended
with exit status 0.

The read-back found 1,105 of 1,105 pins with an access point, obstructions
on M1 to M7 over the whole block and nothing on M8 or M9, and ended with
``PASS: hand-off views read back``. At every port group, at SS and FF, the
views in a top lay within -0.1 and 0.0 ps of the block without its port
drivers, in part::

  Group             Figure           Corner Ports     Func  Undriven    Views  Drivers    Error
  AXI4 read out     output, latest   slow      39    833.2     794.0    794.0     39.2     -0.0
  Label stream out  output, latest   slow      34    882.2     843.0    843.0     39.2     -0.0
  AXI4-Lite in      setup, latest    slow      65   1486.4    1486.6   1486.6    -10.8      0.0
  Resets            setup, latest    slow       2    715.9     752.0    752.0    -38.8      0.0

The latest output arrivals of the AXI4 read master and the label stream
are now those of the reset gate on ``m_axi_rready`` and ``lbl_valid``
(833.2 ps at SS in func, against 693.9 ps in handoff-05), which the
specification's 400 and 310 ps budgets still meet with 86.2 and 127.2 ps
to spare. Both failure demonstrations failed as they should: a LEF with an
M8 obstruction (3 misses), and views that are optimistic at ``lbl_valid``
(2 misses).

The clock path report gives ``cfg_clk`` against ``clk`` where the domains
meet (411 ``clk`` and 349 ``cfg_clk`` registers), in ps:

====================================================  ======  ======
Drivers and edges                                     SS      FF
====================================================  ======  ======
The specification's BUFx2 drivers (func constraints)  +0.4    +3.0
Ideal drivers, edges at the pins (views)              +3.4    +4.0
====================================================  ======  ======

Both lie within the 8 ps by which the domains may differ, at both corners
(handoff-05: +3.4 and +3.5 ps with the drivers, +7.1 and +4.7 ps without).

The port timing script's slack table for the views' constraints, which
leave out the drivers, shows the hold misses that a top with ideal drivers
would see at FF: ``scan_in`` by 5.4 ps and the AXI4-Lite inputs by 1.3 ps
(handoff-05: 1.8 and 0.9 ps). With the specification's drivers, which the
sign-off run times, they meet hold by 4.6 and 9.7 ps. Slack through the
macros rests on their typical-only views; the phase figures do not involve
them.
