views-01: late and early views fitted on a placed trial database
================================================================

This run tried the views stage of ``flow/views_fit.py`` and the new
read-back on a database that has no clock tree and no routes, to find the
scripts' faults before a routed database existed. The database is the
placed database of a start of ``make signoff`` at commit ``7db9948`` (its
placement inputs equal those of ``c849bc9``), with parasitics estimated
from placement and written as SPEF by ``estimate_parasitics -spef_file``,
and an abstract written by ``write_abstract_lef``. The clocks reach their
registers through unbuffered nets, so every figure below is far from the
block's real timing and serves only to compare the views with the block.
The recipe of the views stage and of ``make handoff-readback`` and ``make
handoff-readback-fails`` was run by hand on that folder, with the scripts
of commit ``c849bc9``.

Faults found and mended before ``c849bc9``:

- The model's clock pins carry ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs, which the fit had no rule for. They now
  take the block's earliest and latest clock arrival at its registers and
  macros.
- The block's required times at the inputs were first taken from the
  setup and hold slack alone, without the input delays of the block's
  constraints, and the read-back then found the views up to 4,703.6 ps
  pessimistic and 3,269.6 ps optimistic (20 misses). The required time is
  now the port's arrival plus the setup slack, or less the hold slack.
- A search from each input for its capturing clocks took about half a
  second a port. Only the inputs that the model checks against both clocks
  are now searched (none on this database); the others keep one required
  time for any capturing clock.

The read-back with the fitted views, at both corners::

  Group             Figure           Corner Ports     Func  Undriven    Views  Drivers    Error  Largest error at
  AXI4-Lite in      setup, latest    slow      65   1838.1    1225.8   1225.8    626.4     -0.1  s_axil_wdata[23]
  AXI4-Lite out     output, earliest slow      38    855.5     144.7    144.7    713.3      0.0  cfg_irq
  Resets            setup, latest    slow       2    823.4     857.5    857.5    -34.1      0.0  cfg_rst_n
  Pass-through out  output, earliest fast     288   3317.7    1221.1   1221.1   2342.2     -0.1  pix_out[94]
  PASS: hand-off views read back

Every one of the 40 rows lay between -0.1 and 0.0 ps, that is on the safe
side within the rounding of the figures. The failure demonstration, a late
SS view fitted with ``lbl_valid`` taken 20 ps earlier, failed as it
should::

  MISS: Label stream out, output, latest at slow: the views are 20.0 ps optimistic at lbl_valid
  MISS: Label stream out, output, earliest at slow: the views are 20.0 ps pessimistic at lbl_valid (tolerance 1.0 ps)
  FAIL: 2 misses

What was not run: the views of a routed database, any hold figure of the resets (the block checks no hold on
them), and any slope of the tables away from the 5 fF load and the ideal
clock edge, at which the fit is exact.
