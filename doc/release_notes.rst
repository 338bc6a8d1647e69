Yildun-OCC release notes
========================

Release 1.2
-----------

Release 1.2 is commit ``8ab16ed``, tagged ``v1.2``. It is signed off:

==========================================================  ==================  ==========
Run                                                         Verdict             Record
==========================================================  ==================  ==========
``make signoff`` in a fresh clone, empty build folder, in   SIGNOFF PASS, 28    signoff-09
two commands (see the record)                               checks; own checks
                                                            10 run, 0 failed
``signoff run signoff/yildun_occ.toml --release``           SIGNOFF PASS, 29    release-04
on the same build                                           checks
Read-back of the views in a top                             PASS, all port      handoff-06
                                                            groups in 0.1 ps
==========================================================  ==================  ==========

The block meets setup at SS by an estimated 20.0 ps and hold at FF by an
estimated 3.9 ps in both modes, with 0 router markers, 0 DRC markers in the
judged rules, no LVS short or open, an estimated 1.034% of static drop on
VDD and an estimated 78.01 mW on the workload at TT. These slack, power
and drop figures are estimates, because the SRAM macros have a typical
view only, read at SS and FF with a 10% derate. The workload runs at 9.56
cycles a block against 27.

Changes from release 1.1:

- ``lbl_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are low in every
  cycle in which the synchronized core reset is asserted. In release 1.1
  they fell only at the third ``clk`` edge after ``rst_n`` fell, so a
  label word, a beat or a request could be transferred at that edge while
  the logic behind the port was already in reset, and a last label word
  transferred there set no ``DONE``. A request waiting in the AR channel
  is now withdrawn when the synchronized core reset begins. The interface,
  sections AXI4 read master and Around a core reset, gives the rules.
- The interface and the specification state that an error response
  accepted at the ``clk`` edge just before a configuration reset's
  synchronized release sets ``AXI_ERROR``. The block did this in release
  1.1 as well, where the documents said that no event up to the release
  sets a status bit.
- The layout moves: 75,290 cells instead of 74,809, port register skew of
  ``clk`` 20.2 ps instead of 31.9 ps, clock slew 45.9 ps at TT instead of
  41.4 ps, and the row buffers' clocks 75.6 ps after their registers at SS
  instead of 31.3 ps. The worst output path at SS is now the reset gate
  to ``m_axi_rready``, with an estimated 86.2 ps to spare.

Known limitations:

- The hold proof of the work list's room holds for one classifier lane.
- With ideal drivers on the input pins, the scan inputs need 5.4 ps and
  the AXI4-Lite inputs 1.3 ps of added delay for hold at FF (integration
  notes, section Clocks).

Release 1.1
-----------

Release 1.1 is commit ``7b1d7e3``, tagged ``v1.1``. It is signed off:

==========================================================  ==================  ==========
Run                                                         Verdict             Record
==========================================================  ==================  ==========
``make signoff`` in a fresh clone, empty build folder, in   SIGNOFF PASS, 27    signoff-08
two commands (see the record)                               checks; own checks
                                                            10 run, 0 failed
``signoff run signoff/yildun_occ.toml --release``           SIGNOFF PASS, 29    release-03
on the same build                                           checks
Read-back of the views in a top                             PASS, all port      handoff-05
                                                            groups in 0.1 ps
==========================================================  ==================  ==========

The block meets setup at SS by an estimated 23.6 ps and hold at FF by an
estimated 5.0 ps in both modes, with 0 router markers, 0 DRC markers in the
judged rules, no LVS short or open, an estimated 1.035% of static drop on
VDD and an estimated 77.62 mW on the workload at TT. These slack, power
and drop figures are estimates, because the SRAM macros have a typical
view only, read at SS and FF with a 10% derate. The workload runs at 9.56
cycles a block against 27.

Changes from release 1.0:

- Every AXI read error response sets ``STATUS.AXI_ERROR``, also after a
  W1C of it in the same frame, and a last label word transferred or an
  error response accepted up to the second ``clk`` edge after ``rst_n``
  falls sets ``DONE`` or ``AXI_ERROR`` through the core reset. The
  interface, sections Around a core reset and After a configuration
  reset, gives the rules at each edge.
- Each clock pin drives a BUFx12 pin buffer, and ``cfg_clk`` passes an
  SLVT delay chain, so ``cfg_clk`` meets ``clk`` within 8 ps where the
  domains meet at SS and FF, with the specification's drivers or with
  ideal ones (integration notes, section Clocks).
- The Liberty views come in a late and an early version for each corner,
  fitted to the block's own derated timing, and read back within 0.1 ps
  of it at every port group.
- The layout moves: 74,809 cells instead of 77,794, clock slew 41.4 ps at
  TT instead of 48.9 ps, port register skew of ``clk`` 31.9 ps instead of
  37.7 ps.

Known limitations:

- The hold proof of the work list's room holds for one classifier lane.

Release 1.0
-----------

Release 1.0 is commit ``7c51cd4``, tagged ``v1.0``. It is signed off:

==========================================================  ==================  ==========
Run                                                         Verdict             Record
==========================================================  ==================  ==========
``make signoff`` in a fresh clone, empty build folder       SIGNOFF PASS, 28    signoff-05
                                                            checks; own checks
                                                            10 run, 0 failed
``signoff run signoff/yildun_occ.toml --release``           SIGNOFF PASS, 29    release-02
on the same build                                           checks
Read-back of the views in a top                             28 port timing      handoff-03
                                                            misses, listed
==========================================================  ==================  ==========

The block meets setup at SS by an estimated 20.8 ps and hold at FF by an
estimated 5.0 ps in both modes, with 0 router markers, 0 DRC markers in the
judged rules, no LVS short or open, an estimated 0.957% of static drop on
VDD and an estimated 77.89 mW on the workload at TT. The SRAM macros have a
typical view only (0.7 V, 25 C), which the constraints read at SS and FF
with a 10% derate, so every slack, power and drop figure in these notes is
an estimate. The workload runs at 9.56 cycles a block against 27. The
README gives every target with its figure.

You receive the hand-off files that the integration notes list (section
Hand-off files), built by ``make signoff`` or ``make views`` from this
commit: GDS, LEF abstract, netlists with and without supplies, SPEF,
Liberty at SS and FF, SDC for func and shift mode, and the pin order.

Known limitations:

- The clock phase was signed off with the specification's BUFx2 driving
  both clock pins and the edges aligned at the drivers' inputs. With ideal
  drivers and edges aligned at the pins, hold from ``clk`` to ``cfg_clk``
  misses by 54.1 ps at SS. The integration notes, section Clocks, give the
  offsets that keep the signed-off phase.
- The Liberty views are nominal and carry one delay for each arc, so they
  are up to 34.7 ps optimistic on the ``clk`` ports, 53.9 ps on the
  AXI4-Lite inputs and 303.1 ps on the earliest change of the AXI4-Lite
  handshake outputs, and they allow the resets their synchronizers' clock
  latency on top of the block's bound. Keep the margins of the integration
  notes, or time the block flat from its netlist and SPEF.
- ``cfg_clk`` is matched to ``clk`` at SS (1.8 ps where the domains meet)
  and arrives 19.0 ps before it at FF.
- Status events can be lost between the domains. An error response after
  a W1C of ``AXI_ERROR`` in the same frame does not set it again, an error
  response accepted just before ``rst_n`` falls sets nothing, and a core
  reset in the cycle or two after the last label word loses ``DONE`` and
  the interrupt of a frame that delivered every label. With this release,
  clear ``AXI_ERROR`` only between frames, and after a core reset count the
  label words that you received rather than rely on ``DONE``.

Building release 1.0 again
--------------------------

Release 1.0 was built on one machine three times in one clone (signoff-04)
and once in a fresh clone (signoff-05), and those builds repeated each
other figure for figure. A fresh build of commit ``7c51cd4`` on another
machine of the same kind, with the same 14 threads, also gave SIGNOFF PASS
with 29 checks, but its detailed router took nine iterations instead of
seven (756,633 um of wire against 756,749), and its sign-off figures moved
a little: func setup +20.2 ps at SS, hold +19.9 ps at SS and +5.0 ps at
FF (estimates), clock slew 50.1 ps at TT, port register skew of ``clk`` 38.0 ps at SS,
and 73 hold swaps in the ECO. The detailed router's result can differ
between machines at the same thread count.

After release 1.0
-----------------

The commits after release 1.0 give each clock pin a BUFx12 pin buffer,
build the ``cfg_clk`` delay chain from SLVT buffers so that the match
holds at FF as well, write a late and an early Liberty view for each
corner, fitted to the block's own derated timing, and split at global
route the nets of many loads whose slew the estimate misjudges. A ``make
signoff`` with the first three changes (run signoff-06) was stopped in its
ECO stage, whose router pass had not converged. One with the split as well
(run signoff-07) came through the ECO and failed sign-off on a buffer and
a net of one name and on one clock leaf at 62.5 ps of clock slew at TT.
They also carry the status events across the domains as two toggles
that only the configuration reset resets, so that none of the events
above is lost. Release 1.1 carries all of these changes and the mends of signoff-07's two failures.
