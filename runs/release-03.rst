release-03: the release run of signoff-08's build
=================================================

This run is ``signoff run signoff/yildun_occ.toml --release --out
build/signoff_release -j 10`` in a fresh clone of commit ``7b1d7e3``
(tagged ``v1.1``), whose ``build/`` links to the build folder of
signoff-08, on the database, GDS and views that signoff-08 built and
judged, with nothing run again. It ended with exit status 0; its last
check ended 1,021 seconds in, and its pending list was empty.

Its output, in part::

  PASS  drc          3 of 3 items passed, 936 s
  PASS  clocks       13 of 13 items passed, 975 s
  PASS  sdc          21 of 21 items passed, 976 s
  PASS  mutants      2 of 2 items passed, 1021 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       39 of 39 items passed, 0 s
  SIGNOFF PASS yildun_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff-08 passed again, the lock check compared the
limits with the specification's and passed, and the record check passed
on all 39 items against ``runs/signoff.csv``, which signoff-08 had
written. The notes are those of signoff-08: typical-only SRAM views, so
paths through them, their power and the IR drop are estimates; no LVS
deck for ASAP7, so LVS traces metal and vias to the cells' pins; the DRC
deck on 96 of 476 windows.

This is the release run of release 1.1.
