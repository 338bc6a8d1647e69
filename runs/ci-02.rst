ci-02: the test command from an empty clone at release 1.2
==========================================================

This run is ``.ci/run`` in a fresh clone of commit ``9cd722d`` (release
1.2's documents) with ``HOME`` set to an empty folder, on 15 cores with
nothing else running. ``build/`` was the clone's own empty folder.

``.ci/run``, in part::

  PASS  mutants      2 of 2 items passed, 534 s
  ci: function part took 8m59s
  PASS  exceptions   3 of 3 items passed, 113 s
  PASS  constrained  19 of 19 items passed, 113 s
  PASS  sdc          21 of 21 items passed, 114 s
  ci: flow part took 16m3s
  ci: make ci took 16m3s

The flow part spent about 4 minutes in synthesis and 8 in global
placement on 4 threads (the write times of its logs). The four-state check
and its failure demonstration ran in the function part, the placed-design
check with its failure demonstration (4 misses, as it must) and
``signoff --early`` in the flow part. No step failed.

==================  ======  ======
Figure              ci-01   ci-02
==================  ======  ======
Test command        18m14s  16m3s
Function part       9m26s   8m59s
==================  ======  ======

ci-01 shared the machine with a 14-thread rebuild; ci-02 had it to itself.
