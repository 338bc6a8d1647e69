place-05: synthesis that keeps the state encodings
==================================================

This run took the frozen RTL through synthesis and placement with
``SYNTH_ARGS = -noabc -nofsm`` (``flow/config.mk``), so that Yosys no
longer extracts and recodes state machines. On the globally routed netlist
of grt-01 the ``rtl`` check had paired no register with the four state bits
into which synthesis had recoded the row schedule's two-bit state; in this
run's netlist (``build/flow/synth.v``) the row schedule keeps
``sequence_state[0]`` and ``sequence_state[1]``.

Report excerpt
--------------

``build/flow/reports/place_flow.rpt`` (flow constraints, SS, clocks ideal)::

  tns max 0.00
  wns max 0.00
  worst slack max 23.58
  worst slack min 24.61
  Cells 73668: LVT 27064, RVT 41620, SLVT 4984 (6.8%)

The func mode's report gives the same four figures; the shift mode's gives
a worst setup slack of +2,022.09 ps and a worst hold slack of +30.41 ps.

=======================  ==============  ==============
Figure                   place-04        place-05
=======================  ==============  ==============
Worst setup slack        +13.5 ps        +23.6 ps
TNS                      0               0
Worst hold slack         +24.6 ps        +24.6 ps
Cells                    73,640          73,668
=======================  ==============  ==============

The report's cell count includes the 5,499 tap cells, and its LVT count
does too (the report script counts taps as LVT), so its SLVT share of 6.8%
is of all placed cells including taps.

Not covered
-----------

The clocks are ideal and wires are estimated from placement. Whether the
``rtl`` check now passes is decided on the final netlist by the sign-off
run, not here.
