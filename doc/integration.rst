Yildun-OCC integration notes
============================

``yildun_occ`` is a flat hard macro, 271.296 x 169.560 um, with its signal
pins on all four edges, its supply pins on M7 and nothing above M7. These notes tell you what the chip must provide
around each instance. Ports and registers are described in the Yildun-OCC
interface document, and the function in the Yildun-OCC specification.

Each figure below names its run. Those of signoff-09 and handoff-06 belong
to the routed database of release 1.2 and are renewed from each new routed
database by the make targets in section Hand-off files. The SRAM macros
have a typical view only (0.7 V, 25 C), which the constraints read at SS
and FF with a 10% derate, so every slack, power and IR drop figure in these
notes is an estimate.

Instances
---------

A 7,680-pixel frame uses two instances, each on one 3,840-pixel stripe. Set
``STRIPE_X0`` to 0 in the left instance and to 3,840 in the right one, and
give both the whole frame's ``FRAME_WIDTH`` and ``FRAME_HEIGHT``. Luma is
then read across the seam, and only the frame's own edges are clamped. A 4K
frame uses one instance with ``STRIPE_X0`` at 0.

Place both instances in orientation R0, side by side at the same height.
Each then has its AXI4 pins on the north edge, its AXI4-Lite, scan, clock
and reset pins on the south edge, and its pass-through bus entering on the
west edge and leaving on the east edge, so the east pins of the left
instance face the west pins of the right one at equal heights. Put each
origin on a multiple of 0.048 um in x and y, so that the east and west pins
lie on the M4 tracks and the north and south pins on the M5 tracks of the
kit's grid.

Do not turn an instance. A turn would put the M4 pins on the north or south
edge, where horizontal M4 cannot reach them, and would lay the M7 supply
straps parallel to the chip's M8 straps, which then no longer cross them.
MX and R180 put the AXI4 pins on the south edge and bit 0 of the
pass-through bus at the north end, against the neighbours' order. MY keeps
the bit order but reverses the direction of the pass-through bus, and its
north and south pins are on track only with the origin's x at 0.024 um off
the 0.048 um grid. The read-back of the views (section
Hand-off files) placed one R0 instance.

Clocks
------

===========  =======  ===================  ======  ===================  ===========
Pin          Edge     Offset (um)          Layer   Capacitance, SS      Frequency
===========  =======  ===================  ======  ===================  ===========
``clk``      south    135.564              M5      6.5 fF               1.125 GHz
``cfg_clk``  south    135.708              M5      6.5 fF               562.5 MHz
===========  =======  ===================  ======  ===================  ===========

The offsets are from the block's south-west corner and the capacitances
from the Liberty views at SS, both of run signoff-09. ``cfg_clk`` must be the
chip's synchronous divide-by-two of ``clk``. Every path between the two
clocks is an ordinary single-cycle path, and the port budgets count from
each clock's mean arrival at the block's registers. Your clock tree must
therefore reach each clock pin earlier than your own registers by that
clock's insertion delay:

======  ===========  ===========================  ===========================  ==========
Corner  Clock        Mean register arrival from   Clock tree path of the       Run
                     the pin (ps)                 Liberty view, min to max
======  ===========  ===========================  ===========================  ==========
SS      ``clk``      391.7                        264.4 to 471.8               handoff-06
SS      ``cfg_clk``  402.6                        371.2 to 433.5               handoff-06
FF      ``clk``      239.4                        157.7 to 303.8               handoff-06
FF      ``cfg_clk``  242.8                        224.6 to 261.4               handoff-06
======  ===========  ===========================  ===========================  ==========

The mean arrival is measured with an ideal edge at the pin
(``scripts/port_timing.tcl`` with the views' constraints). The tree path
covers every sink, the SRAM macros' clock pins included.

The specification's constraints drive every port with a BUFx2_ASAP7_75t_R
cell, the clock pins included, and the sign-off run aligned the two clock
edges at the inputs of those drivers. Each clock pin drives a BUFx12 pin
buffer inside the block, so a driver adds about the same delay to both
clocks. The specification's drivers add 36.5 ps to the mean register
arrival of ``clk`` and 33.3 ps to that of ``cfg_clk`` at SS, and 14.9 and
14.0 ps at FF. With those drivers the clock report of signoff-09 gives
``clk`` registers a mean latency of 428.2 ps at SS and 254.3 ps at FF, and
``cfg_clk`` reaches the registers where the domains meet 0.4 ps after
``clk`` at SS and 3.0 ps after it at FF.

The phase between the clocks changes little with what drives the pins:

======  ===============================  ===============================  ======================
Corner  ``cfg_clk`` against ``clk``      ``cfg_clk`` against ``clk``      Worst hold from ``clk``
        where the domains meet, BUFx2    there, ideal drivers and edges   to ``cfg_clk``, ideal
        drivers (ps)                     aligned at the pins (ps)         drivers (ps)
======  ===============================  ===============================  ======================
SS      +0.4                             +3.5                             +38.4
FF      +3.0                             +4.0                             +10.2
======  ===============================  ===============================  ======================

These figures come from ``scripts/port_timing.tcl`` on the database of
signoff-09 (run handoff-06), in the block's own constraints and in the
views' constraints, which leave out the drivers. It counts the registers on
the paths between the domains (415 and 352), a few more than the clock
report (411 and 349). Every path between the domains meets setup and hold
at SS, TT and FF in both cases, with at least 9.3 ps of hold from ``clk``
to ``cfg_clk`` (at FF, with the drivers). You can therefore drive both
pins with the specification's BUFx2 and align the edges at the drivers'
inputs, which is the phase that was signed off, or align the edges at the
pins and apply no offset. With ideal drivers the scan inputs need 5.4 ps
and the AXI4-Lite inputs 1.3 ps more delay than the driver gives for hold
at FF (run handoff-06).

Resets
------

Assert ``rst_n`` and ``cfg_rst_n`` asynchronously, for at least three
cycles of the clock concerned, with the clock running. Each passes a
two-flop synchronizer inside the block. The block's constraints bound the
path from ``rst_n`` to its synchronizer by one ``clk`` period (888.9 ps)
and from ``cfg_rst_n`` by one ``cfg_clk`` period (1,777.8 ps), so your
reset trees need no timing to the block's clocks in func mode. In shift
mode the resets bypass their synchronizers (section Scan) and are sampled
by the test clock with the 800 ps budget of every other port.

The Liberty views carry each reset's bound as a setup time against the
synchronizer's clock pin with the edge at the pin, so a top that reads them
times the resets as the block does. At SS the latest arrival from the
clock edge is 752.0 ps for ``rst_n`` and 1,666.3 ps for ``cfg_rst_n``, both
in the block's timing without drivers and from the views (run handoff-06).

Reset the interconnect port that serves ``m_axi_*`` with ``rst_n``, so that
no read data is outstanding after a core reset.

Port budgets
------------

Every port outside the clocks and resets has an input or output delay on
its clock, counted from that clock's mean register arrival. The budget is
the part of the period that your side of the path may take, with a minimum
delay of 0 on both sides. The block meets the budgets with the estimated
slack below, at the worst port of each group (OpenSTA on the database and
SPEF of signoff-09 in func mode, ``scripts/port_timing.tcl`` in run
handoff-06):

==================================  ======  ===========  ===========  ==============  =============
Ports                               Edge    Clock        Budget (ps)  Setup slack,    Hold slack,
                                                                      SS (ps)         FF (ps)
==================================  ======  ===========  ===========  ==============  =============
``m_axi_*`` inputs                  north   ``clk``      400          135.1           19.4
``m_axi_*`` outputs                 north   ``clk``      400          86.2            40.8
``lbl_ready``                       east    ``clk``      310          28.7            76.1
``lbl_data``, ``lbl_last``,         east    ``clk``      310          127.2           99.8
``lbl_valid``
``pix_in``                          west    ``clk``      440          171.7           11.1
``pix_out``                         east    ``clk``      440          200.8           55.8
``s_axil_*`` inputs                 south   ``cfg_clk``  800          221.5           9.7
``s_axil_*`` outputs, ``cfg_irq``   south   ``cfg_clk``  800          583.3           50.7
``scan_in`` (func mode)             south   ``clk``      444          154.0           4.6
==================================  ======  ===========  ===========  ==============  =============

``scan_out`` is held at 0 in func mode, and its shift-mode budget is 800 ps
on the test clock.

The late and early views (section Timing views) carry the block's derates
and its short paths, such as those of the AXI4-Lite handshake outputs
(``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid``) beside their long ones. Read in a
top whose 5% derates leave out the instance, every port group of the views
lay within -0.1 and 0.0 ps of the block's own timing without port drivers,
at SS and FF (run handoff-06). You can time the ports from the views or
flat from the netlist and SPEF.

AXI4 read master
----------------

Tie the AXI4 fields that are not ports:

==========  =============
Field       Value
==========  =============
ARSIZE      5 (32 bytes)
ARBURST     1 (INCR)
ARLOCK      0
ARCACHE     0
ARPROT      0
ARQOS       0
==========  =============

The master uses IDs 0 and 1 and keeps up to 32 bursts outstanding, so the
interconnect port must accept 32 outstanding reads. Vector bases and pitches
are multiples of 512 bytes, luma bases and pitch multiples of 256 bytes, so
no burst crosses a 4 KB boundary.

Pass-through bus
----------------

``pix_in`` enters on the west edge and ``pix_out`` leaves on the east edge.
``pix_out[k]`` equals ``pix_in[k]`` two rising edges of ``clk`` later: the
bus has exactly two register stages inside the block, with no enable and no
reset, so it also passes data while either reset is asserted. The top level
counts these two cycles in its latency.

Bit 0 is southernmost on both edges and the bits rise northward, in the
order of the neighbouring blocks' pins. In run signoff-09 the pins of bit k
sit at y = 6.156 + 0.144 k um on both edges, up to 47.484 um for bit 287.

Pins
----

==================================================  ======  =====  =====
Ports                                               Edge    Layer  Pins
==================================================  ======  =====  =====
``m_axi_*``                                         north   M5     315
``pix_out``, ``lbl_*``                              east    M4     323
``s_axil_*``, ``cfg_irq``, ``scan_*``,              south   M5     177
``test_mode``, ``clk``, ``cfg_clk``, ``rst_n``,
``cfg_rst_n``
``pix_in``                                          west    M4     288
==================================================  ======  =====  =====

The counts are those of run signoff-09. Signal pins are 0.024 um wide and
0.192 um deep, at the die edge. The pin
order file (section Hand-off files) lists every signal port with its edge,
layer, offset along the edge and bus index, edge by edge from the south-west
corner, and is written from the routed database by
``scripts/pin_order.tcl``. The script fails, and writes no file, unless
every port has one pin on one edge on that edge's layer, no two pins share a
place, every bus runs from bit 0 without a gap, and ``pix_in[k]`` and
``pix_out[k]`` are level with bit 0 southernmost.

Routing layers, keep-outs and power
-----------------------------------

The block routes signals on M2 to M7 and leaves M8 and M9 to the chip. Its
LEF abstract obstructs M1 to M7 over the whole block and has no shape on M8
or M9. Route nothing but your power grid over the block. The pins are
reached in the plane of their layer from outside the block, since the
obstruction covers the layers above and below them: leave M4 free in front
of the east and west pins and M5 free in front of the north and south pins.
In the read-back top, the router found an access point for all 1,105 pins
of an R0 instance with 9.6 um of free space around it (run handoff-06).

The block's grid has M1 and M2 rails, M5 and M6 straps and M7 straps, and
its supply pins are the vertical M7 straps: 25 VDD straps at x = 7.600 to
266.800 um and 25 VSS straps at x = 5.456 to 264.656 um, 0.544 um wide,
each net at a 10.8 um pitch, from y = 2.151 to 167.409 um (run
signoff-09). The chip's M8 straps feed the block where they cross those M7
straps.

Run the chip's M8 straps horizontally over the block at a pitch of at most
21.6 um for each net, with each VSS strap halfway between two VDD straps.
Connect every strap by V7 vias to each M7 strap of its net that it crosses.
The offset of the straps against the block is free.

The static drop limit of 3% per rail is shared: 1.5% for the block, from
the M8 crossings down to the cells, and 1.5% for the chip's M8 and M9 grid
and bumps. Fed at those crossings, the block drops by estimate:

======  ===================  ==========  ==========
Rail    Static drop,         Limit       Run
        estimate
======  ===================  ==========  ==========
VDD     1.034% (7.24 mV)     1.5%        signoff-09
VSS     0.647% (4.53 mV)     1.5%        signoff-09
======  ===================  ==========  ==========

The sign-off IR check runs on the routed database at the workload's power
(an estimated 78.01 mW at the typical corner in run signoff-09), fed at the crossings listed
in ``signoff/power_sources.toml``. ``scripts/power_sources.tcl`` writes that
file from the final database for a 21.6 um pitch at the offset with the
largest drop found on the placed database (``make power-sources``).

The current enters at the crossings and spreads along the M7 and M5 straps
to the cells between two rows of crossings of the same net, so the drop
grows roughly with the square of the distance between those rows. A strip
at the block's top or bottom edge is fed from one side only, and the drop
of signoff-09 is largest there, at the label map's clock buffer on the north
edge (x = 125.1 um). On
the placed database of run place-04, before the clock tree and routing,
OpenROAD's ``analyze_power_grid`` gave these worst drops over eight offsets
each:

==============  ====================  ====================
M8 pitch (um)   Drop, worst offset    Drop, best offset
==============  ====================  ====================
21.6            0.86% (6.0 mV)        0.70% (4.9 mV)
43.2            2.50% (17.5 mV)       1.26% (8.8 mV)
64.8            6.50% (45.5 mV)       2.45% (17.1 mV)
==============  ====================  ====================

These placed figures are estimates at 86.8 mW, with each crossing fed over
the area that a 1.6 um M8 strap covers on the M7 strap. At 43.2 um the
1.5% holds only at chosen offsets, so the pitch is 21.6 um.

Scan
----

There are 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, each within
one clock domain and at most 800 flops long, shifted at up to 250 MHz with
``scan_en`` and ``test_mode`` at 1 and one test clock on both clock ports.
``scan_out`` is 0 while ``scan_en`` is 0. ``test_mode`` bypasses the reset
synchronizers, so the resets are driven directly from ``rst_n`` and
``cfg_rst_n`` in test. Shift mode meets hold at every corner in run signoff-09
(estimates +26.2 ps at SS, +13.1 ps at TT, +3.9 ps at FF), the resets included.

Hand-off files
--------------

Every file is written from the final database into the build folder
(``build/flow`` unless you give ``BUILD``). The views come from
``flow/final.tcl`` and ``flow/views.tcl``. Each SDC is the mode's
constraints as signed off, with the reference pins of the port budgets
resolved at both corners. Those reference pins are register clock pins
inside the block, so the SDC serves flat timing with the netlist and SPEF,
not the Liberty views.

==========================================  ==========================================  ======================
File                                        Content                                     Target
==========================================  ==========================================  ======================
``final.gds``                               layout, SRAM macros as empty cells          ``make gds``
``views/yildun_occ.lef``                    LEF abstract                                ``make final``
``views/yildun_occ.v``                      final netlist                               ``make final``
``views/yildun_occ_pg.v``                   final netlist with supplies                 ``make final``
``views/yildun_occ.def``                    routed DEF                                  ``make final``
``views/yildun_occ.spef``                   extracted parasitics                        ``make final``
``views/yildun_occ_slow_late.lib``          late timing view at SS, func mode           ``make views``
``views/yildun_occ_slow_early.lib``         early timing view at SS, func mode          ``make views``
``views/yildun_occ_fast_late.lib``          late timing view at FF, func mode           ``make views``
``views/yildun_occ_fast_early.lib``         early timing view at FF, func mode          ``make views``
``views/yildun_occ_func.sdc``               func mode constraints                       ``make views``
``views/yildun_occ_shift.sdc``              shift mode constraints                      ``make views``
``views/yildun_occ_pin_order.txt``          pin order for the top level                 ``make pin-order``
``signoff/power_sources.toml``              IR feed points at the M8 crossings          ``make power-sources``
``reports/handoff_readback.rpt``            read-back of the views in a top             ``make handoff-readback``
``reports/port_slack_block_*.txt``          port group slack and clock phase            ``make handoff-readback``
``reports/clock_paths_*.txt``               clock paths and insertion delay by part     ``make clock-paths``
==========================================  ==========================================  ======================

Timing views
~~~~~~~~~~~~

Each corner has a late and an early Liberty view. Read them into the same
corner as the maximum and minimum library::

  read_liberty -corner slow -max yildun_occ_slow_late.lib
  read_liberty -corner slow -min yildun_occ_slow_early.lib

The views carry the block's own timing with its derates (5% on cells and
wires, 10% on the SRAM macros), from an ideal clock edge at each clock pin
and with ideal drivers on the inputs. Leave the instance out of your own
cell derates, for example with ``set_timing_derate -cell_delay -early 1.0
[get_cells u_occ]`` and the same with ``-late``, or the block is derated
twice. The late view gives each output's latest change, the early view its
earliest, so the AXI4-Lite handshake outputs keep their short paths. Both
views give each input the setup time of the block's latest required time
and the hold time of its earliest. The clock tree arcs give the earliest
and latest arrival of each clock at the block's registers and macros. The
resets' arcs are the block's ``set_max_delay`` bounds, expressed as setup
times against the synchronizers' clock pins with the edge at the pin.

``flow/views_fit.py`` writes the views. OpenSTA's ``write_timing_model``
first writes a model of the corner, which carries no derates and one table
for each arc. ``scripts/port_timing.tcl`` times every port in the block
with the views' constraints, and the model in a top with the same clocks,
loads and ideal drivers. The fit then moves each table of the model by the
difference, to the block's latest figure in the late view and its earliest
in the early view, and rounds each value to the safe side. At the
reference load (5 fF) and an ideal clock edge the views therefore equal the
block's own timing. Away from that point they follow the model's slopes,
which carry no derate.

``make handoff-readback`` runs outside CI. It reads the kit's technology
LEF, the abstract and the four Liberty views into a top with one instance,
checks the pins' edges and layers, the supply pins, the obstructions up to
M7 and nothing above, the pin lists of the abstract and the views, and the
router's access to every pin. It then times the ports from the views in a
top whose 5% derates leave out the instance, and compares them with the
block's own timing at each corner. It fails on any port figure on the
optimistic side of the block's (an output earlier, or an input allowed to
arrive later for setup or sooner for hold), and on any figure more than
1.0 ps on the safe side, which is ten times the rounding of the figures.
``make pin-order-fails`` and ``make handoff-readback-fails`` show each
check failing once: on a database with two pass-through pins swapped, on
an abstract with an obstruction on M8, and on a late SS view that puts
``lbl_valid`` 20 ps earlier than the block.
