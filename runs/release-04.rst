release-04: the release run of signoff-09's build
=================================================

This run is ``signoff run signoff/yildun_occ.toml --release --out
/var/cache/yildun_occ/release04 -j 12`` in the clone of signoff-09 at
``/work/r16``, moved on to commit ``8ab16ed`` (tagged ``v1.2``), on the
database, GDS and views that signoff-09 built and judged, with nothing
run again. The working tree held one change against that commit,
``runs/layout.png``, written by ``make layout-picture`` before the run.
The hand-off read-back (handoff-06) ran beside it. It ended with exit
status 0; its last check ended 931 seconds in, and its pending list was
empty.

Its output, in part::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 819 s
  PASS  mutants      2 of 2 items passed, 883 s
  PASS  clocks       13 of 13 items passed, 930 s
  PASS  sdc          21 of 21 items passed, 931 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       39 of 39 items passed, 0 s
  SIGNOFF PASS yildun_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff-09 passed again, the lock check compared the
limits with the specification's and passed, and the record check passed
on all 39 items against ``runs/signoff.csv``, which signoff-09 had
written. The notes are those of signoff-09: typical-only SRAM views, so
paths through them, their power and the IR drop are estimates; no LVS
deck for ASAP7, so LVS traces metal and vias to the cells' pins; the DRC
deck on 96 of 476 windows.

This is the release run of release 1.2.
