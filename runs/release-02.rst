release-02: the release run of signoff-05's build
=================================================

This run is ``signoff run signoff/yildun_occ.toml --release --out
build/signoff_release -j 14`` in the clone of signoff-05 at commit
``7c51cd4`` (tagged ``v1.0``), on the database, GDS and views that
signoff-05 built and judged, with nothing run again. It began at 04:39
and ended with exit status 0 at 04:54; its last check ended 895 seconds
in, and its pending list was empty.

``build/signoff_release`` of the clone::

  PASS  ir           2 of 2 items passed, 605 s
  PASS  routing      6 of 6 items passed, 641 s
  PASS  drc          3 of 3 items passed, 656 s
  PASS  clocks       13 of 13 items passed, 894 s
  PASS  sdc          21 of 21 items passed, 895 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       39 of 39 items passed, 0 s
  SIGNOFF PASS yildun_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff-05 passed again, and the record check passed on
all 39 items against ``runs/signoff.csv``, which signoff-05 had written
unchanged. The notes are those of signoff-05: typical-only SRAM views, so
paths through them, their power and the IR drop are estimates; no LVS
deck for ASAP7, so LVS traces metal and vias to the cells' pins; the DRC
deck on 96 of 476 windows.

This is the release run of release 1.0. release-01 had passed the same
way on signoff-04's database at commit ``b8f8d3a``. The hand-off views
were read back in handoff-03, from the same database.
