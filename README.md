# Yildun-OCC

Yildun-OCC is the occlusion classifier of a TV frame-rate converter. It reads
a three-level pyramid of motion-vector records and two luma frames over a
256-bit AXI4 read master, labels every 8x8 block of one stripe (up to 4,096
pixels wide) as none, covering, uncovering or ambiguous, refines the blocks
along label boundaries on luma, and streams the finest labels to the
interpolator. It is a flat hard macro in ASAP7 at 1.125 GHz with nine SRAM
macros, at the specification's outline (46,000.9 um2, 1.6:1). Release 1.2
is commit `8ab16ed`, tagged `v1.2`, and is signed off: `make signoff`
gave SIGNOFF PASS with 28 checks and every own check passing (run
signoff-09), and `signoff run --release` on the same build gave SIGNOFF
PASS with 29 checks (release-04). Its hand-off views read back in a top
within -0.1 and 0.0 ps of the block at every port group, and `cfg_clk`
meets `clk` within 8 ps at SS and FF, with the specification's pin
drivers and without them (handoff-06). Against release 1.1 it holds
`lbl_valid`, `m_axi_arvalid` and `m_axi_rready` low in every cycle in
which the synchronized core reset is asserted, so that no port transfers
a word, request or beat while the logic behind it is in reset, and the
bench checks this in every run.

signoff-09 was built in a fresh clone with an empty build folder, on 15
cores with 12 threads, in two commands in one build folder: the stages
from synthesis to the views at commit `dfb6d13`, then `make signoff` at
`1ce6340`, which changes the bench and the documents and no input of a
flow stage. No single `make signoff` at one commit has been run for
release 1.2. A build on another machine can differ in the detailed
router's result (release 1.0 rebuilt with nine router iterations instead
of seven and moved its figures by up to 0.6 ps of setup and 3 ps of port
skew; see the release notes).

![Yildun-OCC release 1.2 as signed off (run signoff-09): macros, cell density, routing and pins by interface](runs/layout.png)

The documents are in `doc/`: the Yildun-OCC specification, the interface
(ports and registers), the integration notes, the release notes, the
design review and the tile-tag models. Runs and their records are in `runs/`.

## Targets and results

Every figure below is from the sign-off run signoff-09 (release 1.2) or
from the project's own scripts on its final database, unless the row names
another run. Earlier releases' figures are in their records (signoff-05,
signoff-08) and the release notes. The slack, power and IR drop figures
marked as estimates rest on the SRAM macros' typical-only views (0.7 V,
25 C), which the constraints read at SS and FF with a 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_cycles_per_block`) | at most 27 cycles a block | 9.56 over 42,159 cycles, three frames back to back from cold caches | signoff-09's bench, `+test=workload` |
| 120 Hz, 3,840-pixel stripe | 27 cycles a block | 9.56 | as above |
| 120 Hz, 4,096-pixel stripe | 25.8 cycles a block | 9.56 | as above |
| Labels under `lbl_ready` low on a quarter of cycles | equal to the model, none lost or repeated | equal, 0 errors over 34,980 cycles: 168 label words in three frames, `lbl_ready` low on 4,616 cycles, a word held on 603; the same run passes on the final netlist from four initial states | signoff-09's bench and gatesim, `+test=backpressure` |
| Setup, func, 1.125 GHz, 5% OCV, 25 ps uncertainty | slack at least 0 | estimate: SS +20.0 ps, TT +146.8 ps, FF +207.6 ps | signoff-09 |
| Stall path, single cycle with no exception | slack at least 0 | estimate: every stall path met, smallest slack in the report +13.6 ps (setup +69.7 ps at SS, hold +49.6 ps at FF out of the copies); no exception touches them | signoff-09's database and SPEF, `scripts/stall_path.tcl` |
| Hold, func, 8 ps uncertainty | slack at least 0 | estimate: SS +26.2 ps, TT +13.1 ps, FF +3.9 ps | signoff-09 |
| Scan shift at 250 MHz | slack at least 0 | estimate: setup +1,869.6 ps or more; hold SS +26.2 ps, TT +13.1 ps, FF +3.9 ps | signoff-09 |
| Clock trees | clock slew 60 ps at TT; port registers within 44.4 ps of the mean arrival | clock slew 45.9 ps at TT; port register skew of `clk` 20.2 ps at SS, 18.6 ps at TT, 17.6 ps at FF; `clk` registers 428.2 ps mean latency at SS (254.3 ps at FF), skew 107.0 ps; macros' clock pins 317.3 to 478.5 ps at SS | signoff-09, `scripts/clock_report.tcl` |
| AXI4-Lite clock | 562.5 MHz, synchronous divide-by-two; `cfg_clk` within 8 ps of `clk` where the domains meet | generated clock in the constraints; `cfg_clk` 0.4 ps after `clk` at SS and 3.0 ps at FF with the specification's drivers, 3.4 and 4.0 ps with ideal drivers and edges at the pins | signoff-09's database, `scripts/clock_report.tcl`; handoff-06 |
| Slew and capacitance | 320 ps, Liberty's capacitance limits | 0 pins over at SS, TT and FF; worst 292.1 ps at SS, 14.3 fF | signoff-09 |
| Cells | about 49,000 planned, 98,000 ceiling | 75,290 placed, taps aside; 61,947 logic cells, buffers and ties aside; 66,901 after synthesis | signoff-09 |
| SLVT share | at most 28% of cells | 6.44% of 75,290 standard cells | signoff-09's database, `scripts/design_figures.tcl` |
| Outline | die at most 46,100 um2, aspect 1.595 to 1.605, 54% starting utilisation | die 271.296 x 169.560 um (46,000.9 um2), 1.60000:1; starting utilisation 54.09% (place-06), 57.35% after routing | signoff-09 |
| Power | | estimate: 78.01 mW on the workload at TT | signoff-09 |
| Static IR drop | 1.5% per rail (block's share of 3%) | estimate: VDD 1.034%, VSS 0.647%, fed at the M8 crossings | signoff-09 |
| Routing layers | signals M2 to M7, M8 and M9 left to the chip | M2 to M7, 745,570 um, 882,427 vias; 0 router markers, 0 shorts, 0 opens; no antenna rules in the kit | signoff-09 |
| DRC (kit deck) | no marker | 0 markers in 258 rules on 96 of 476 windows (49,310 in the 15 rules that stock blocks break too, not judged) | signoff-09 |
| LVS (trace of the GDS) | every pin on its net | 0 shorts, 0 of 77,547 nets open | signoff-09 |
| Coverage | 90% of lines and branches | 99.62% of lines, 99.34% of branches | signoff-09 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100%; two survivors, each shown by proof to change no port (`make proof`) | signoff-09 |
| CI time | about 20 minutes | 16m3s from an empty clone (function part 8m59s, flow part 16m3s, about 8 minutes of it in global placement) | ci-02, `.ci/run` at commit `9cd722d`, 6 cores |

## Status

The RTL was frozen at commit `2c89fa1`. Two changes since: `occ_stall.sv`
loses seven unloaded inverters (commit `1ce924e`), and the status events
cross from `clk` to `cfg_clk` as two toggles that only the configuration
reset resets, with the AXI read error pulse kept out of the core reset
(commits `635fd81` and `868c595`), so that every error response sets
`AXI_ERROR`, also after a W1C of it, and an event raised before the
synchronized core reset begins reaches `STATUS`, and `lbl_valid`,
`m_axi_arvalid` and `m_axi_rready` are gated with the synchronized core
reset (commit `dfb6d13`). The die outline is
derived from the frozen netlist (see the specification, section
Floorplan).

Closed:
- Specification with its floorplan, power grid and clock tree, interface,
  review table, integration notes (with the chip's M8 strap pitch) and
  release notes.
- Full RTL at `LANES` = 1, a reference model, and a self-checking top-level
  testbench of twelve runs, all passing, among them a sustained workload of
  42,159 cycles over three frames (9.56 cycles a block) and a refine-rate
  run. The core reset run expects `DONE` and one interrupt exactly when
  the label port shows that the core took the last word, at both
  `cfg_clk` phases; an error beat with `rst_n` falling in the next cycle,
  and a second error beat after a W1C of `AXI_ERROR`, must set it. These
  checks fail on release 1.0's RTL (7 errors in `reset_core`, 1 in
  `axi_stress`). Every run fails when `lbl_valid`, `m_axi_arvalid` or
  `m_axi_rready` is not 0, or a label word is transferred, in a cycle in
  which the synchronized core reset is asserted, and the core reset run
  counts every last word transferred at the port, offers one for the third
  `clk` edge after `rst_n` falls at both phases, and resets the core with
  an address waiting. On release 1.1's RTL the bench fails (38 errors in
  `reset_core`, 1 in `passthrough`). Coverage and mutants pass; the two surviving mutants
  (the refiner's update credit, and the work list's `insert_ready` in the
  row schedule's insert count) are each shown to change no port by a
  SymbiYosys proof (`make proof`, outside CI), whose tasks that must fail
  do fail. The second proof holds for one classifier lane only; with two,
  nine blocks can be in flight against four free entries.
- Constraints by mode, ORFS synthesis, and the own Tcl stages through
  floorplan, macro and pin placement, power grid, scan insertion,
  placement, clock trees, global routing, detailed routing to the router's
  own end, the ECO stages, fill, the final database, SPEF, GDS (KLayout)
  and late and early Liberty views and SDC for each corner and mode.
- Sign-off of release 1.2: SIGNOFF PASS in signoff-09 (28 checks passed;
  frozen, antenna, rebuilt, levels, faults and record not applicable), own
  checks 10 run, 0 failed, and SIGNOFF PASS with 29 checks in the release
  run on the same build (release-04), the record check included, with an
  empty pending list; tagged `v1.2`. Release 1.1 (commit `7b1d7e3`,
  tagged `v1.1`) and release 1.0 (commit `7c51cd4`, tagged `v1.0`) were
  signed off the same way in signoff-08 and release-03, and signoff-05 and
  release-02.
- Hand-off views from the signed-off database (`make views`, and `make
  signoff`): GDS, LEF abstract, netlists with and without supplies, SPEF,
  late and early Liberty at SS and FF, SDC for each mode and the pin order
  file. In handoff-06 every pin of the abstract is reachable, nothing lies
  on M8 or M9, every port group of the views lies within -0.1 and 0.0 ps
  of the block's own timing, and both failure demonstrations fail.
- Clock phase: each clock pin drives a BUFx12 pin buffer and `cfg_clk`
  passes an SLVT delay chain, so `cfg_clk` meets `clk` within 8 ps where
  the domains meet at SS and FF, with the specification's drivers (+0.4
  and +3.0 ps) and with ideal drivers and edges at the pins (+3.4 and +4.0
  ps). Release 1.0 was 19.0 ps early at FF.
- The tree stage splits clock leaves whose loads lie far apart, and the
  global route stage splits wide nets whose slew its estimate misjudges
  and halves each clock leaf estimated over 50 ps (signoff-09: 10 nets,
  31 leaves; clock slew 45.9 ps at TT, worst slew 292.1 ps at SS).
- The ECO mends hold, setup, slew, the `cfg_clk` match and the port
  register skew by swapping cells to other threshold voltage flavors of
  the same footprint, the capturing register's and its clock buffer's
  included where no data cell can mend a hold miss, so that no net is
  routed again: in signoff-09, 51 hold swaps, one `cfg_clk` flavor step
  and no rerouted net.
- The stall path closes as an ordinary single-cycle path with no exception
  (`scripts/stall_path.tcl`).
- Own checks, each seen to fail once on a bad input: scan shift through all
  32 chains, the four-state check after each reset, clock skew and latency,
  SLVT share and outline, the stall path and the pin order.
  `scripts/own_checks.sh` ran all ten targets within signoff-09's `make
  signoff`: 10 run, 0 failed.
- Murphi models of the tile-tag protocol (`make model`, outside CI).
- The test command meets its aim of about 20 minutes: 16m3s from an empty
  clone with every step passing (ci-02).

Open:
- Release 1.2 was built in two commands in one build folder (see the
  opening). A single `make signoff` at `8ab16ed` from an empty build has
  not been run; it is expected to repeat signoff-09, since no stage input
  differs, but that was not shown.
- An error beat accepted at the second `clk` edge after `rst_n` falls
  sets `AXI_ERROR` by reading of the RTL, but no bench case makes one,
  because the bench's memory model clears its state at the first edge
  with `rst_n` low. No bench case puts a W1C of `DONE` or `AXI_ERROR` in
  the same `cfg_clk` cycle as its event, so "the event wins" is untested.
- The bench models the synchronized core reset from `rst_n` as sampled
  before each `clk` edge. Where a run changes `rst_n` exactly at an edge
  (once in `passthrough`), the modeled reset starts a cycle after the
  block's, so the first cycle of that reset is not checked for the three
  handshakes; the run's other core reset and every `reset_core` case are
  checked from their first cycle. The check fails on an unknown value,
  but the bench runs on two-state Verilator, so that branch has not run.
- With ideal drivers on the input pins, instead of the specification's
  BUFx2, the scan inputs miss hold at FF by 5.4 ps and the AXI4-Lite
  inputs by 1.3 ps (handoff-06); with the specification's drivers, which
  signoff-09 times, they meet it. The integration notes, section Clocks,
  give the delay that a top without drivers must add.
- The ECO's router pass over the routed block, which runs only when a
  repair changes a net, did not converge on signoff-06 (2,656 and then
  2,597 markers, each pass 23 minutes on 12 threads, then DRT-1231), nor
  on grt-11's database for one hold buffer, so any ECO that needs new
  wires is still out of reach. signoff-09 needed none.
- The flow's shift-mode session cannot time registers behind clock gates,
  whose enables `scan_en` holds open (OpenSTA passes no edge through an ICG
  with SE at 1); func mode times their scan inputs with the same figures.
- The ECO's `repair_design` estimates with wire load models (EST-0027);
  the stage's last report on the extracted wires is what judges slew.
- The macros' clocks: the row buffers arrive up to 75.6 ps after their
  registers at SS (signoff-09; 31.3 ps in signoff-08), because no earlier
  tree net lies within reach of their pins. Every path through them meets
  setup and hold.
- The sign-off command lists both surviving mutants; the proofs that they
  change no port run outside CI and the sign-off command.
- The cell count is over the planned 49,000; the plan's estimates were
  corrected, see the specification, section Units and data flow.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout (`$PYTHON_EXE` with the klayout module),
and `rumur` for the models. The kit is ASAP7 as installed with the flow.

## Test command

    make ci

This runs two parts side by side on 6 cores in all. The function part runs
`signoff` on lock, design, bench, coverage and mutants on 2 cores, then
the four-state check and its failure demonstration. The flow part runs on 4
threads from synthesis through global placement, without detailed
placement. On `global_place.odb` it then writes the timing report of each
mode, which fails on a constraint that matches nothing and, in func, on an
unconstrained endpoint. It also runs the floorplan and scan check with its
failure demonstration, and `signoff --early`. Each part prints its wall
time, and `.ci/run` prints that of the whole.

Global placement leaves some cells over the macro halos for detailed
placement to move, so on `global_place.odb` the floorplan and scan check
holds each halo to its placement blockage and reports the cells inside it
without failing. Run with `CHECK_STAGE=place`, the default, the check,
its failure demonstration and `make early` judge `place.odb`, where every
cell inside a halo is a miss. `make place` gives the timing reports on
`place.odb`.

`make signoff` runs outside CI and takes hours: it rebuilds the block from
a clean checkout through clock trees, routing and fill to the GDS and the
hand-off views (`build/flow/views/`: DEF, netlists, LEF abstract, SPEF and a
Liberty view and SDC for each corner), runs the sign-off command on it, and
then the project's own checks (`scripts/own_checks.sh`), each of whose
misses must stand in `signoff/pending`. The own checks run even when the
sign-off run fails, and `make signoff` fails when either of them fails.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On 15 cores with
`THREADS=14` and `SIGNOFF_CORES=14` the whole command took 3 hours 36
minutes (signoff-05): 13 minutes to placement, 8 for the tree, 34 for
global routing, 2 hours 2 minutes for detailed routing and extraction
(1 hour 44 minutes in route-11, with the machine to itself), 9 for the ECO,
5 for the final database, GDS and views, 15 for the sign-off run and 10 for
the own checks. The detailed router peaked at 37.1 GB.

The route stage runs the detailed router to its own end (route-11: 1 hour
42 minutes, 7 iterations, on 14 threads). The router writes its
state after each iteration to `build/flow/route_snapshots/`; after an
interruption, `RESUME=1 make route` (or `RESUME=1 make signoff`) goes on
from the newest snapshot of the same inputs and fails if there is none. A
resumed route is not the same, wire for wire, as one that ran through.

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. `OUTPUT=DIR` puts the flow, the `signoff` runs of the
make targets and the own checks' logs under `DIR` instead of `build/`, and
`BUILD=DIR` moves the flow alone. The sign-off configuration still reads
the routed views from `build/flow/`, and the four-state and scan shift
checks still work in `build/`.
