grt-08: a buffer at the clk pin, judged at the tree and global route
====================================================================

This run is the tree and global route stages with a BUFx12 beside the
``clk`` pin (``flow/cts.tcl``), on four threads, in a clone whose build
folder took the synthesis, floorplan and placement databases of the
closing build (place-08, unchanged since), so that only the tree stage and
the stages after it ran. The tree stage is called cts-08 below. The run
stopped after global route; no detailed route, ECO or sign-off run was made
with this change.

Cause
-----

The builder drives the root of the ``clk`` tree straight from the pin, 111
um away (``clkbuf_0_clk`` at 174.7, 72.1 um, the pin at 135.6, 0.1 um).
On signoff-04's database the pin carries 32.0 fF at SS in the Liberty view,
against 6.8 fF on ``cfg_clk``. The specification's constraints drive every
port with a BUFx2_ASAP7_75t_R, so that driver adds far more to ``clk`` than
to ``cfg_clk``, and the tree stage and the ECO match the two clocks with
those drivers in place. ``scripts/port_timing.tcl`` on signoff-04's
database, in the block's own constraints and then in the views' constraints
(no drivers)::

  # Mean register clock arrival: clk 515.4 ps, cfg_clk 535.5 ps
  # Where the domains meet: clk 533.3 ps at 413 registers, cfg_clk 535.5 ps at 352, cfg_clk against clk +2.2 ps
  # Mean register clock arrival: clk 393.9 ps, cfg_clk 499.1 ps
  # Where the domains meet: clk 412.0 ps at 413 registers, cfg_clk 499.1 ps at 352, cfg_clk against clk +87.1 ps
  clk to cfg_clk          393.2      -54.1

A chip that drives the pins more strongly than a BUFx2, with the edges
aligned at the pins, therefore gets ``cfg_clk`` 87.1 ps late where the
domains meet at SS, and hold from ``clk`` to ``cfg_clk`` misses by 54.1 ps
(18.5 ps at FF).

Fix
---

After the leaves are split and moved, the tree stage puts a BUFx12 (LVT,
the root buffer's cell) 2 um north of the ``clk`` pin and moves the pin's
loads (the root buffer and the builder's delay buffer) to its output. The
macro feeds, the ``cfg_clk`` delay and the chain restitching follow as
before.

Result
------

``build/flow/logs/cts.log`` and ``global_route.log`` of the trial::

  Buffered the clk pin for 2 loads
  Latency where the domains meet, slow: clk 476.3 ps, cfg_clk 147.7 ps
  cfg_clk delayed by 19 buffers, 7.8 ps from clk where the domains meet
  [INFO RSZ-0032] Inserted 4252 hold buffers.
  worst slack max 14.33
  worst slack min 8.51
  Global route before repair
  worst slack max -127.74
  worst slack min -35.26
      final |       2 |     333 |      145 |      8 |    30 |    +0.1% |   10.066 |    -1813.9 |        0.0 |      0 | u_fetcher.u_tile_engine.u_lookup.g_tag\[1\].g_slot\[0\].u_tag_gate.u_cell/ENA
  [INFO RSZ-0046] Found 838 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1231 hold buffers.
  Global route after repair
  worst slack max 7.26
  worst slack min 7.65

The phase with and without the port drivers, on the tree stage's database
with wires estimated from placement (a diagnostic session that reads
``cts.odb`` with ``flow/func.sdc`` and then ``flow/views.sdc`` and measures
as the tree stage does; not a flow stage)::

                  with drivers, SS          without drivers, SS        phase     with drivers, FF
  closing build   clk 512.7, cfg_clk 517.1  clk 403.1, cfg_clk 480.1   +4.5 / +77.0 ps   -2.2 ps
  grt-08          clk 472.4, cfg_clk 482.2  clk 435.7, cfg_clk 445.3   +9.7 / +9.6 ps    -13.4 ps

=========================================  ==================  ==================
Figure                                     cts-07, grt-07      cts-08, grt-08
=========================================  ==================  ==================
``cfg_clk`` delay buffers                  21                  19
Phase without drivers, placement (ps)      +77.0               +9.6
Tree stage hold buffers                    4,194               4,252
Tree stage setup, hold after repair (ps)   +15.8, +8.4         +14.3, +8.5
Global route setup before repair (ps)      -117.3              -127.7
Global route setup repair ended at (ps)    -10.7 (RSZ-0062)    +10.1
Hold endpoints at global route             2,084               838
Hold repair started at (ps)                -60.3               -31.7
Global route hold buffers                  2,562               1,231
Global route setup after repair (ps)       -15.45              +7.26
Global route hold after repair (ps)        +7.01               +7.65
Slew pins over 320 ps at the end           2 (432.4 ps)        16 (389.5 ps)
Global route wire length (um)              896,936             896,348
Overflow                                   0                   0
=========================================  ==================  ==================

Of the endpoints that grt-07's hold repair logged, 192 were the work list's
block bank and 40 the frame configuration registers, which capture from
``cfg_clk``; in grt-08 they were 91 and 1. The reason was not read. It is
not an earlier ``cfg_clk`` at FF: on placement estimates the buffer moves
``cfg_clk`` from 2.2 ps to 13.4 ps before ``clk`` at FF where the domains
meet, because the BUFx2 delay chain and the BUFx12 tree scale differently
between the corners.

Misses and unread points
------------------------

- No detailed route, ECO or sign-off run has been made with the change. The
  extracted phase, the port register skew and the FF phase of ``cfg_clk``
  are therefore not measured. On placement estimates ``cfg_clk`` is 11.2 ps
  further ahead of ``clk`` at FF than in the closing build. If routing moves
  it as it did there (from 2.2 to 19.0 ps ahead), it would reach the
  meeting registers about 30 ps before ``clk`` at FF, which the paths from
  ``cfg_clk`` to ``clk`` must then take as hold. The specification sets the
  match at SS only.
- 16 pins end the global route stage over the 320 ps slew limit (the stage
  repairs slew before its timing repairs, not after); the ECO's slew swaps
  and repair would meet them. A slew repair after the last hold round, tried
  in a diagnostic session on a fresh global route of this database, left no
  pin over the limit; it is not in the flow.
