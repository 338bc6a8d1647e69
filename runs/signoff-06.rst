signoff-06: make signoff toward release 1.1, stopped in the ECO stage
=====================================================================

This run is ``make signoff THREADS=12 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` in a fresh clone of commit ``c849bc9``, with
``build/`` linked to an empty cache folder, on 15 cores. It began at 16:35.
During detailed routing the clone was fast-forwarded to ``6f82272``, whose
two commits change only the port timing script (a TT corner), the clock
path report, the read-back's make targets and documents, which no stage
before the views reads. The run reached the func ECO stage and was
stopped by hand at 20:33, in the ECO's router pass, which had not
converged. No final database, views or sign-off report exist, and release
1.1 is not signed off.

Starts that stopped
-------------------

Three earlier starts of the same command, each in a fresh clone with an
empty build folder, stopped before the tree stage ended:

- At ``8b79fb8`` (both clock pins buffered) it was stopped by hand in
  global placement, to add the SLVT delay buffers before the tree stage.
- At ``7db9948`` the ``cfg_clk`` match measured 1.4 ps for the first SLVT
  delay buffer and placed 9,306 buffers, until detailed placement failed
  (DPL-0036). The match now measures its step from the second buffer and
  stops on a step under 5 ps.
- At ``63e23d4`` that guard stopped the match at once, since the second
  buffer added 0.0 ps. The delay buffers had taken the pin buffer's output
  pin off its net along with its loads, which left the chain undriven in
  both starts. The buffers now take only the loads.

Stages
------

Times from the logs' write times, on 12 threads::

  synthesis to scan                  2 min
  global and detailed placement      9 min
  clock trees                        7 min
  global route, shift check          28 min
  detailed route                     1 h 51 min (1 h 48 min 51 s in the router)
  ECO, shift mode                    2 min
  ECO, func mode                     from 19:15 until stopped

Tree stage (``logs/cts.log``): both pin buffers placed, the ``cfg_clk``
match at 21 BUFx2_ASAP7_75t_SL buffers, 1.5 ps from ``clk`` where the
domains meet at SS, and 3,924 hold buffers (4,194 in signoff-04). Setup
+14.39 ps and hold +8.61 ps on placement estimates.

Global route (``logs/global_route.log``): no overflow, 895,059 um of
global routes, setup -117.52 ps and hold -40.33 ps before repair, +5.72 ps
and +6.76 ps after it, with 1,763 hold buffers (2,562 in signoff-04) and
one pin 0.29 ps over the slew limit.

Detailed route (``logs/route.log``): markers by iteration 26,385, 3,439,
2,088, 47, 3, 1, 1, 0; 753,297 um of wire, 898,135 vias, peak 35.4 GB, 0
antenna violations.

ECO, shift mode: setup +1,778.8 ps at SS, hold +24.1 ps at SS and +2.5 ps
at FF on the extracted wires, no net changed.

ECO, func mode, on the extracted wires::

  Routed block, func mode
    slow: setup 18.0 ps, hold 18.4 ps
    fast: setup 295.5 ps, hold -3.8 ps
  max slew: _089426_/C 334.23 ps against 320.00, and others
  Port skew step on clkbuf_2_0_0_clk: BUFx12_ASAP7_75t_SL, skew 60.2 to 55.5 ps, setup 18.0 ps, hold -1.3 ps
  ...
  Port skew step on clkbuf_2_0__f_u_frame.config_clk: BUFx12_ASAP7_75t_SL, skew 39.2 to 34.8 ps, setup 10.9 ps, hold 2.0 ps
  Where the domains meet: clk 462.9 ps, cfg_clk 469.9 ps
  cfg_clk moved by 1 flavor steps, 1.7 ps from clk where the domains meet
  Slew flavor round 1: 1 of 1 drivers sped up
  _089426_/C 322.44 ps, and eleven more pins up to 2.44 ps over
  Flavor round 1: 8 paths short of 5 ps, 7 cells slowed
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  Func repair: 4 nets changed, 2 of them to route again

The port registers of ``clk`` arrived up to 60.2 ps after the mean on the
routed database, against the 44.4 ps allowed and 37.7 ps in signoff-04, and
seven clock flavor steps, the tree's root among them, brought them to
34.8 ps at the cost of 7.1 ps of setup. The ``cfg_clk`` pin buffer took the
one match step, to SLVT. Twelve pins driven by one net stayed up to 2.44 ps
over the slew limit after the flavor swap, and ``repair_design``, which
estimates with wire load models on a routed database (EST-0027), added one
buffer.

The router's pass over the routed block for those nets then found 2,656
markers after its first iteration and 2,597 after its second (966 metal
spacing on M1, 1,628 on M2, 2 shorts), 24 minutes each, and stopped with
DRT-1231 on ``u_fetcher.u_tile_engine.u_lookup.complete_mask[8]``'s SI
pin. The stage then took that net's wires off and started the router
again. The second round's first iteration had 17,857 markers at
80% of the die after 15 minutes, when the run was stopped: with the wires
of one net taken off, the router redid the whole block. Release 1.0's closing build needed no router pass in its
ECO (eco-05); the only earlier ECO with one, eco-02, was stopped for the
same reason.

What was not run
----------------

- The final database, the GDS, the views, the sign-off command, the own
  checks, the release run and the read-back of the views.
- The tree stage's and global route's figures above are the stage logs'
  own, on estimated wires; only the ECO's are on extracted wires.
