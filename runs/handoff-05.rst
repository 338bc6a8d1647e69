handoff-05: read-back of signoff-08's views, and the clock phase
====================================================  ======  ======

This run is ``make -j4 handoff-readback THREADS=1``, then ``make
clock-paths`` and ``make handoff-readback-fails``, in the clone of
signoff-08 on its final database, SPEF and views, after the sign-off run.
Every step ended with exit status 0.

The read-back found 1,105 of 1,105 pins with an access point and nothing
on M8 or M9, and ended with ``PASS: hand-off views read back``. At every
port group, at SS and FF, the views in a top lay within -0.1 and 0.0 ps of
the block without its port drivers, in part::

  Group             Figure           Corner Ports     Func  Undriven    Views  Drivers    Error
  AXI4 read out     output, latest   slow      39    693.9     654.2    654.2     39.7     -0.0
  AXI4-Lite in      setup, latest    slow      65   1486.2    1497.0   1497.0    -11.3      0.0
  AXI4-Lite out     output, latest   slow      38    803.7     768.0    768.0     35.7     -0.0
  Resets            setup, latest    slow       2    714.5     747.8    747.8    -36.9      0.0

Both failure demonstrations failed as they should: a LEF with an M8
obstruction, and views that are optimistic at ``lbl_valid``.

The clock path report gives ``cfg_clk`` against ``clk`` where the domains
meet (411 ``clk`` and 349 ``cfg_clk`` registers), in ps:

====================================================  ======  ======
Drivers and edges                                     SS      FF
====================================================  ======  ======
The specification's BUFx2 drivers (func constraints)  +3.4    +3.5
Ideal drivers, edges at the pins (views)              +7.1    +4.7
====================================================  ======  ======

Both lie within the 8 ps by which the domains may differ, at both corners.
In release 1.0 the same figure was +1.8 ps at SS and -19.0 ps at FF with
the drivers (signoff-05), and on signoff-07's database +0.4 and -15.9 ps.
Slack through the macros rests on their typical-only views; the phase
figures do not involve them. The paths between the domains were not timed
one by one in this run.
