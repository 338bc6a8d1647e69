Yildun-OCC runs
===============

Each row is one run of the flow that decided something. Setup is at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and 25 ps setup uncertainty.
Up to place-04 the clocks are ideal, wires are estimated from placement,
and hold is at the same corner. From cts-01 on the clocks are propagated,
hold is the worse of the slow and fast (FF) corners, and wires are estimated
from placement (cts-01, cts-03) or global routes (grt-01, grt-02). The
stopped runs give the figures before the stage's repair. signoff-01 gives
extracted timing: setup at SS in func, hold the worst of both modes at
SS, TT and FF (-50.1 ps in shift at SS; -5.0 ps in func at FF).

==========  ============  ======  ===========  ============  ===========  ========  ===========  ======================
Run         Stage         LANES   WNS (ps)     TNS (ps)      Hold (ps)    Overflow  DRC          Area
==========  ============  ======  ===========  ============  ===========  ========  ===========  ======================
place-01    placement     2       -257.3       -7,578.9      +25.2        not run   not run      82,151 cells, 52.1%
place-02    placement     1       -321.6       -3,162.4      +24.0        not run   not run      73,809 cells
place-03    placement     1       -76.9        -335.2        +24.5        not run   not run      73,755 cells
place-04    placement     1       +13.5        0             +24.6        not run   not run      73,640 cells, 1.6:1
cts-01      clock tree    1       +13.7        0             -24.1        not run   not run      82,718 cells
grt-01      global route  1       +9.0         0             -0.4         0         not run      83,539 cells, 55.0%
route-01    stopped       1       not run      not run       not run      0         45,404 (DR)  83,539 cells
route-02    stopped       1       not run      not run       not run      0         45,404 (DR)  83,539 cells
place-05    placement     1       +23.6        0             +24.6        not run   not run      73,668 cells
cts-02      stopped       1       -124.0       not run       -147.8       not run   not run      hold cap reached
cts-03      clock tree    1       +13.7        0             -3.7         not run   not run      84,981 cells
grt-02      global route  1       +8.3         0             +8.6         0         not run      85,498 cells
route-03    stopped       1       not run      not run       not run      0         49,681 (DR)  85,498 cells
route-04    detailed      1       see signoff  see signoff   see signoff  0         32,312 (DR)  85,498 cells, fill
signoff-01  sign-off      1       +12.1        0             -50.1        0         835 (deck)   85,498 cells, 55.35%
place-06    placement     1       +10.7        0             +25.1        not run   not run      73,517 with taps, 55.42%
cts-04      clock tree    1       +15.3        0             +8.5         not run   not run      3,164 hold buffers
grt-03      global route  1       +9.4         0             +9.9         0         not run      75,208 cells, 5,362 taps
handoff-01  read-back     1       not run      not run       not run      not run   not run      signoff-01's views, 28 arcs off
route-05    detailed      1       not run      not run       not run      0         2,632 (DR)   third iteration; running
grt-04      stopped       1       -51.1        not run       -33.8        0         not run      density 0.50, rejected
route-06    probe         1       not run      not run       not run      0         5,893 (30%)  padding; markers follow utilisation
place-07    placement     1       not run      not run       not run      not run   not run      density 0.50
cts-05      clock tree    1       -4.9         -21.9         +8.4         not run   not run      4,799 hold buffers
grt-05      global route  1       +9.5         0             +2.4         0         not run      76,974 cells, 30 slew pins
route-07    stopped       1       not run      not run       not run      0         25,273 (DR)  first iteration, 57 min
route-08    detailed      1       not run      not run       not run      0         2 (DR)       ended, 4.2 h; cache abutment
eco-01      ECO, stopped  1       +22.0        not run       -48.1        0         not run      route-08; router 30%
place-08    placement     1       not run      not run       not run      not run   not run      caches 4.032 um apart
cts-06      clock tree    1       +14.4        0             +6.6         not run   not run      4,314 hold buffers
grt-06      global route  1       +9.1         0             -23.7 (SI)   0         not run      76,189 cells, 0 slew pins
ci-01       CI            1       not run      not run       not run      not run   not run      test command, 18m14s
route-10    detailed      1       see eco-02   see eco-02    see eco-02   0         0 (DR)       grt-06 rebuilt; ended, 2.4 h
eco-02      ECO, stopped  1       +7.7         0             -9.4         0         28,251 (DR)  route-10; router rerouting all
signoff-02  sign-off      1       +7.7         0             -9.4         0         0 (deck)     route-10 without ECO, 76,189 cells
eco-03      ECO           1       +7.7         0             +0.8         0         not run      route-10; 47 flavor swaps, 0 nets
cts-07      clock tree    1       +15.8        0             +8.4         not run   not run      4,194 hold buffers; 20 split
grt-07      global route  1       -15.5        -44.0         +7.0         0         not run      2,562 hold buffers
route-11    detailed      1       +5.2         0             -4.6         0         0 (DR)       1.7 h; 16 slew pins at SS
eco-04      ECO           1       +5.2         0             +1.4         0         not run      route-11; 106 swaps, 0 nets
signoff-03  sign-off      1       +5.2         0             +4.1         0         0 (deck)     port skew 56.7 ps; rest pass
eco-05      ECO           1       +20.8        0             +2.7         0         not run      route-11; port skew step
signoff-04  sign-off      1       +20.8        0             +5.0         0         0 (deck)     SIGNOFF PASS; 77,794 cells
handoff-02  read-back     1       not run      not run       not run      not run   not run      signoff-04's views, 28 misses
release-01  release       1       +20.8        0             +5.0         0         0 (deck)     --release: SIGNOFF PASS
grt-08      global route  1       +7.3         0             +7.7         0         not run      clk pin buffer; 1,231 hold buffers
signoff-05  sign-off      1       +20.8        0             +5.0         0         0 (deck)     one make signoff; SIGNOFF PASS
release-02  release       1       +20.8        0             +5.0         0         0 (deck)     --release on signoff-05
handoff-03  read-back     1       not run      not run       not run      not run   not run      signoff-05's views, clock phase
views-01    views trial   1       not run      not run       not run      not run   not run      fitted views equal, PASS
signoff-06  ECO, stopped  1       +10.9        0             -3.8         0         2,597 (DR)   both pin buffers; ECO router
grt-09      global route  1       -20.1        not run       not run      GRT-0116  not run      10% slew margin; 3,117 hold
grt-10      global route  1       +5.7         not run       -4.4         not read  not run      4 wide nets split; trial
views-02    views trial   1       not run      not run       not run      not run   not run      routed trial, views equal, PASS
signoff-07  sign-off      1       +10.1        0             +4.3         0         0 (DR)       FAIL: a name, clock slew 62.5
handoff-04  read-back     1       not run      not run       not run      not run   not run      signoff-07's views, PASS; phase
grt-11      global route  1       -2.2         -2.2          +10.0        not read  not run      10 leaves halved, 0 slew pins
signoff-08  sign-off      1       +23.6        0             +5.0         0         0 (DR)       SIGNOFF PASS; status fix
release-03  release       1       +23.6        0             +5.0         0         0 (deck)     --release on signoff-08
handoff-05  read-back     1       not run      not run       not run      not run   not run      signoff-08's views, PASS; phase
signoff-09  sign-off      1       +20.0        0             +3.9         0         0 (DR)       SIGNOFF PASS; reset gating
release-04  release       1       +20.0        0             +3.9         0         0 (deck)     --release on signoff-09
handoff-06  read-back     1       not run      not run       not run      not run   not run      signoff-09's views, PASS; phase
ci-02       CI            1       not run      not run       not run      not run   not run      test command, 16m3s
==========  ============  ======  ===========  ============  ===========  ========  ===========  ======================

Each run that decided something has a record of its own in this folder, named after the run.
