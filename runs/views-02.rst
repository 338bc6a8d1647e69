views-02: late and early views fitted on a routed trial database
================================================================

views-01 tried the views and the read-back on a placed database only.
This run tried them on routed wires, before the next ``make signoff``
reached its views stage. The database is signoff-06's
``eco_shift.odb`` (routed, shift-mode ECO done, the func ECO not run),
with the SPEF that signoff-06's ECO stage had extracted from it and an
abstract written by ``write_abstract_lef -bloat_occupied_layers``. The
recipe of the views stage and of ``make handoff-readback`` was run by hand
on that folder on 2 threads, with the scripts of commit ``6d2a605``, at SS,
TT (the block's own timing only) and FF. The nets that the shift-mode ECO
changed have no wires on this database and count as unloaded, so the
figures below compare the views with the block and are not the block's
hand-off figures.

The fit moved 3,398 tables of the FF early view, the largest by -280.3 ps
(the earliest change of ``s_axil_wready`` after ``cfg_clk``, a handshake
output whose short path the model had left out). The read-back then gave
(``reports/handoff_readback.rpt``, worst port of each group; Func is the
block with its port drivers, Undriven without them, Views the views in a
top; Error is positive where the views are optimistic)::

  Group             Figure           Corner Ports     Func  Undriven    Views  Drivers    Error
  AXI4 read in      setup, latest    slow     261   1015.9    1016.8   1016.8     -8.6      0.0
  AXI4 read in      hold, earliest   slow     261    367.3     356.4    356.4     12.6     -0.0
  Label stream in   setup, latest    slow       1    855.2     868.3    868.3    -13.1      0.0
  AXI4-Lite in      setup, latest    slow      65   1552.6    1554.2   1554.2    -11.3      0.0
  AXI4-Lite out     output, earliest slow      38    552.4     518.5    518.5     33.9      0.0
  Resets            setup, latest    slow       2    732.6     772.6    772.6    -41.1      0.0
  Pass-through in   setup, latest    fast     288   1022.5    1024.4   1024.4     -2.9     -0.1
  Label stream out  output, earliest fast      34    358.8     344.6    344.6     14.2     -0.1
  Resets            setup, latest    fast       2    814.9     831.1    831.1    -16.2      0.0
  PASS: hand-off views read back

Every group at both corners lay within -0.1 and 0.0 ps of the undriven
block, 1,105 of 1,105 pins had an access point, and the read-back passed.
The failure demonstration was not run on this folder; views-01 ran it.
