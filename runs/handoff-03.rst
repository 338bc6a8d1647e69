handoff-03: signoff-05's views read back, with port slack and clock phase
=========================================================================

This run read back the hand-off views that signoff-05 wrote. It ran ``make
handoff-readback THREADS=2`` and then ``make handoff-readback-fails`` in
the clone of signoff-05, checked out at commit ``3c72a6d``, which adds the
port slack and clock phase report to ``scripts/port_timing.tcl`` and
changes no stage; no stage ran again. It ran outside CI, beside the start
of a trial route (grt-08's database).

signoff-05's views are byte for byte those of signoff-04 (the Liberty
views and the LEF abstract compared equal), and ``reports/handoff_readback.rpt``
equals handoff-02's: 1,103 signal pins in the abstract and both timing
views, 1,105 of 1,105 pins with an access point, obstructions on M1 to M7
and nothing on M8 or M9, and the same 28 port timing misses. The M8
failure demonstration failed as it should (``FAIL: 3 misses``).

Resets
------

handoff-02 had not read why the views allow ``cfg_rst_n`` 472.9 ps more
than the block. Both resets are bounded inside the block by
``set_max_delay`` from the port to the first stage of the synchronizer,
which the block's own timing reports without clock latency::

  Startpoint: cfg_rst_n (input port clocked by cfg_clk)
  Endpoint: u_cfg_reset_sync.stage_first$_DFF_P_
                         1777.78 1777.78   max_delay
                          -13.30 1764.48   library setup time
                                 1633.06   slack (MET)

``write_timing_model`` makes a setup arc against the clock pin from the
same path end, and subtracts the synchronizer's clock latency from the
margin, so that a top that times the view against the clock pin gives the
reset that latency on top. The port timing files of this run, latest
required time at the pin in ps::

  port         block, no drivers, SS   views, SS   block, no drivers, FF   views, FF
  rst_n        772.0                   1116.2      830.3                   1032.7
  cfg_rst_n    1633.1                  2106.0      1705.3                  1956.3

The read-back lists the resets and does not judge them. The integration
notes now say to time the resets from the block's bounds.

Port slack and clock phase
--------------------------

``reports/port_slack_block_*.txt``, new in this run, with the block's own
constraints (``func``) and with the views' constraints, which leave out the
port drivers (``views``)::

  # func, slow:  Where the domains meet: clk 533.3 ps at 413 registers, cfg_clk 535.5 ps at 352, cfg_clk against clk +2.2 ps
  # views, slow: Where the domains meet: clk 412.0 ps at 413 registers, cfg_clk 499.1 ps at 352, cfg_clk against clk +87.1 ps
  # func, fast:  Where the domains meet: clk 308.7 ps at 413 registers, cfg_clk 290.1 ps at 352, cfg_clk against clk -18.6 ps
  # views, fast: Where the domains meet: clk 266.7 ps at 413 registers, cfg_clk 275.2 ps at 352, cfg_clk against clk +8.6 ps

===================  ==================  ==================  ==================  ==================
Group                func, SS: setup,    func, FF: setup,    views, SS: setup,   views, FF: setup,
                     hold (ps)           hold (ps)           hold (ps)           hold (ps)
===================  ==================  ==================  ==================  ==================
AXI4 read in         126.0, 56.0         271.6, 27.8         171.0, 45.9         290.3, 18.7
AXI4 read out        253.6, 83.9         350.1, 28.7         258.0, 79.4         350.3, 28.2
Label stream in      53.4, 53.6          278.0, 38.0         110.8, 39.2         301.3, 27.3
Label stream out     269.9, 189.4        380.9, 88.4         274.4, 184.9        381.1, 87.9
Pass-through in      166.6, 51.7         285.4, 24.7         217.7, 41.7         306.4, 16.3
Pass-through out     232.9, 96.6         347.5, 35.8         237.4, 92.2         347.7, 35.3
AXI4-Lite in         204.7, 48.7         555.1, 12.8         249.3, 17.6         573.1, 0.4
AXI4-Lite out        446.3, 104.7        620.3, 50.5         446.3, 104.7        620.3, 50.5
Scan in              52.4, 46.8          257.2, 21.3         100.3, -57.0        277.3, -12.1
clk to clk           20.8, 19.4          359.4, 5.0          21.0, 22.8          363.8, 5.1
clk to cfg_clk       294.3, 26.1         584.7, 5.8          393.2, -54.1        615.4, -18.5
cfg_clk to clk       188.2, 89.7         511.4, 31.2         108.0, 188.5        487.1, 61.5
cfg_clk to cfg_clk   734.6, 40.4         1140.2, 15.2        734.6, 40.4         1140.3, 15.2
===================  ==================  ==================  ==================  ==================

With the specification's BUFx2 on each clock pin the block meets every
budget and every path between the domains. Without the drivers and with
the edges aligned at the pins, ``cfg_clk`` is 87.1 ps late where the
domains meet at SS, and hold from ``clk`` registers to ``cfg_clk``
registers misses by 54.1 ps at SS and 18.5 ps at FF. The scan inputs'
misses have the same cause: their budget counts from ``clk``, and the worst
of them feeds a chain of ``cfg_clk`` registers
(``u_config.vector_base_low_l2[27]`` at SS). The integration notes now give the phase table and both ways
to keep the signed-off phase; grt-08 is the tree stage's change that
removes the dependence on the drivers.

What was not run
----------------

- No other tool read the views.
- The phase without drivers is the block's own timing with ideal clock
  edges at the pins; no chip clock tree was modelled.
