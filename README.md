# Yildun-OCC

Yildun-OCC is the occlusion classifier of a TV frame-rate converter. It reads
a three-level pyramid of motion-vector records and two luma frames over a
256-bit AXI4 read master, labels every 8x8 block of one stripe (up to 4,096
pixels wide) as none, covering, uncovering or ambiguous, refines the blocks
along label boundaries on luma, and streams the finest labels to the
interpolator. It is a flat hard macro in ASAP7 at 1.125 GHz with nine SRAM
macros, at the specification's outline (46,000.9 um2, 1.6:1). Release 1.1
is commit `7b1d7e3`, tagged `v1.1`, and is signed off: `make signoff`
gave SIGNOFF PASS with every own check passing (run signoff-08), and
`signoff run --release` on the same build gave SIGNOFF PASS with 29 checks
(release-03). Its hand-off views read back in a top within -0.1 and 0.0
ps of the block at every port group, and `cfg_clk` meets `clk` within 8
ps at SS and FF, with the specification's pin drivers and without them
(handoff-05). Against release 1.0 it mends the status events that were
lost between the clock domains (an error response after a W1C of
`AXI_ERROR`, and `DONE` or `AXI_ERROR` just before a core reset), gives
each clock pin a BUFx12 pin buffer and `cfg_clk` an SLVT delay chain,
writes late and early Liberty views fitted to the block's own timing, and
mends clock leaves, wide nets and the last hold misses in the flow, so
that the ECO changes no net.

signoff-08 was built in a fresh clone with an empty build folder, on 15
cores with 12 threads, in two commands: the stages up to the detailed
route at commit `868c595`, whose ECO stage crashed, then `make signoff`
at `7468e69`, which mends the ECO and changes no input of an earlier
stage. No single `make signoff` at one commit has been run for release
1.1. A build on another machine can differ in the detailed router's
result (release 1.0 rebuilt with nine router iterations instead of seven
and moved its figures by up to 0.6 ps of setup and 3 ps of port skew; see
the release notes).

![Yildun-OCC release 1.1 as signed off (run signoff-08): macros, cell density, routing and pins by interface](runs/layout.png)

The documents are in `doc/`: the Yildun-OCC specification, the interface
(ports and registers), the integration notes, the release notes, the
design review and the tile-tag models. Runs and their records are in `runs/`.

## Targets and results

Every figure below is from the sign-off run signoff-08 (release 1.1) or
from the project's own scripts on its final database, unless the row names
another run. Release 1.0's figures are in its records (signoff-04,
signoff-05) and the release notes. The slack, power and IR drop figures
marked as estimates rest on the SRAM macros' typical-only views (0.7 V,
25 C), which the constraints read at SS and FF with a 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_cycles_per_block`) | at most 27 cycles a block | 9.56 over 42,159 cycles, three frames back to back from cold caches | signoff-08's bench, `+test=workload` |
| 120 Hz, 3,840-pixel stripe | 27 cycles a block | 9.56 | as above |
| 120 Hz, 4,096-pixel stripe | 25.8 cycles a block | 9.56 | as above |
| Labels under `lbl_ready` low on a quarter of cycles | equal to the model, none lost or repeated | equal, 0 errors over 34,980 cycles: 168 label words in three frames, `lbl_ready` low on 4,616 cycles, a word held on 603; the same run passes on the final netlist from four initial states | signoff-08's bench and gatesim, `+test=backpressure` |
| Setup, func, 1.125 GHz, 5% OCV, 25 ps uncertainty | slack at least 0 | estimate: SS +23.6 ps, TT +181.3 ps, FF +253.6 ps | signoff-08 |
| Stall path, single cycle with no exception | slack at least 0 | estimate: every stall path met, smallest slack in the report +17.1 ps (setup +56.3 ps at SS, hold +54.4 ps at FF out of the copies); no exception touches them | signoff-08's database and SPEF, `scripts/stall_path.tcl` |
| Hold, func, 8 ps uncertainty | slack at least 0 | estimate: SS +18.5 ps, TT +12.2 ps, FF +5.0 ps | signoff-08 |
| Scan shift at 250 MHz | slack at least 0 | estimate: setup +1,925.2 ps or more; hold SS +18.5 ps, TT +12.2 ps, FF +5.0 ps | signoff-08 |
| Clock trees | clock slew 60 ps at TT; port registers within 44.4 ps of the mean arrival | clock slew 41.4 ps at TT; port register skew of `clk` 31.9 ps at SS, 30.6 ps at TT, 31.8 ps at FF; `clk` registers 398.8 ps mean latency at SS (236.1 ps at FF), skew 97.9 ps; macros' clock pins 308.3 to 411.8 ps at SS | signoff-08, `scripts/clock_report.tcl` |
| AXI4-Lite clock | 562.5 MHz, synchronous divide-by-two; `cfg_clk` within 8 ps of `clk` where the domains meet | generated clock in the constraints; `cfg_clk` 3.4 ps after `clk` at SS and 3.5 ps at FF with the specification's drivers, 7.1 and 4.7 ps with ideal drivers and edges at the pins | signoff-08's database, `scripts/clock_report.tcl`; handoff-05 |
| Slew and capacitance | 320 ps, Liberty's capacitance limits | 0 pins over at SS, TT and FF; worst 290.6 ps at SS, 15.1 fF | signoff-08 |
| Cells | about 49,000 planned, 98,000 ceiling | 74,809 placed, taps aside; 61,973 logic cells, buffers and ties aside; 66,873 after synthesis | signoff-08 |
| SLVT share | at most 28% of cells | 6.23% of 74,809 standard cells | signoff-08's database, `scripts/design_figures.tcl` |
| Outline | die at most 46,100 um2, aspect 1.595 to 1.605, 54% starting utilisation | die 271.296 x 169.560 um (46,000.9 um2), 1.60000:1; starting utilisation 54.09% (place-06), 57.3% after routing | signoff-08 |
| Power | | estimate: 77.62 mW on the workload at TT | signoff-08 |
| Static IR drop | 1.5% per rail (block's share of 3%) | estimate: VDD 1.035%, VSS 0.655%, fed at the M8 crossings | signoff-08 |
| Routing layers | signals M2 to M7, M8 and M9 left to the chip | M2 to M7, 738,860 um, 880,997 vias; 0 router markers, 0 shorts, 0 opens; no antenna rules in the kit | signoff-08 |
| DRC (kit deck) | no marker | 0 markers in 258 rules on 96 of 476 windows (48,569 in the 15 rules that stock blocks break too, not judged) | signoff-08 |
| LVS (trace of the GDS) | every pin on its net | 0 shorts, 0 of 77,066 nets open | signoff-08 |
| Coverage | 90% of lines and branches | 99.62% of lines, 99.34% of branches | signoff-08 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100%; two survivors, each shown by proof to change no port (`make proof`) | signoff-08 |
| CI time | about 20 minutes | 18m14s from an empty clone (function part 9m26s, flow part 18m14s, 11 minutes of it in global placement), beside a 14-thread rebuild | ci-01, `.ci/run` at commit `f3d769a`, 6 cores |

## Status

The RTL was frozen at commit `2c89fa1`. Two changes since: `occ_stall.sv`
loses seven unloaded inverters (commit `1ce924e`), and the status events
cross from `clk` to `cfg_clk` as two toggles that only the configuration
reset resets, with the AXI read error pulse kept out of the core reset
(commits `635fd81` and `868c595`), so that every error response sets
`AXI_ERROR`, also after a W1C of it, and an event raised before the
synchronized core reset begins reaches `STATUS`. The die outline is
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
  `axi_stress`). Coverage and mutants pass; the two surviving mutants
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
- Sign-off of release 1.1: SIGNOFF PASS in signoff-08 (27 checks passed;
  lock, frozen, antenna, rebuilt, levels, faults and record not
  applicable), own checks 10 run, 0 failed, and SIGNOFF PASS with 29
  checks in the release run on the same build (release-03), the lock and
  record checks included, with an empty pending list; tagged `v1.1`.
  Release 1.0 (commit `7c51cd4`, tagged `v1.0`) was signed off the same
  way in signoff-05 and release-02.
- Hand-off views from the signed-off database (`make views`, and `make
  signoff`): GDS, LEF abstract, netlists with and without supplies, SPEF,
  late and early Liberty at SS and FF, SDC for each mode and the pin order
  file. In handoff-05 every pin of the abstract is reachable, nothing lies
  on M8 or M9, every port group of the views lies within -0.1 and 0.0 ps
  of the block's own timing, and both failure demonstrations fail.
- Clock phase: each clock pin drives a BUFx12 pin buffer and `cfg_clk`
  passes an SLVT delay chain, so `cfg_clk` meets `clk` within 8 ps where
  the domains meet at SS and FF, with the specification's drivers (+3.4
  and +3.5 ps) and with ideal drivers and edges at the pins (+7.1 and +4.7
  ps). Release 1.0 was 19.0 ps early at FF.
- The tree stage splits clock leaves whose loads lie far apart, and the
  global route stage splits wide nets whose slew its estimate misjudges
  and halves each clock leaf estimated over 50 ps (signoff-08: 9 nets, 8
  leaves; clock slew 41.4 ps at TT, worst slew 290.6 ps at SS).
- The ECO mends hold, setup, slew, the `cfg_clk` match and the port
  register skew by swapping cells to other threshold voltage flavors of
  the same footprint, the capturing register's and its clock buffer's
  included where no data cell can mend a hold miss, so that no net is
  routed again: in signoff-08, 16 hold swaps, one clock buffer, three
  clock flavor steps and no rerouted net.
- The stall path closes as an ordinary single-cycle path with no exception
  (`scripts/stall_path.tcl`).
- Own checks, each seen to fail once on a bad input: scan shift through all
  32 chains, the four-state check after each reset, clock skew and latency,
  SLVT share and outline, the stall path and the pin order.
  `scripts/own_checks.sh` ran all ten targets within signoff-08's `make
  signoff`: 10 run, 0 failed.
- Murphi models of the tile-tag protocol (`make model`, outside CI).
- The test command meets its aim of about 20 minutes: 18m14s from an empty
  clone with every step passing (ci-01).

Open:
- Release 1.1 was built in two commands in one build folder (see the
  opening). A single `make signoff` at `7b1d7e3` from an empty build has
  not been run; it is expected to repeat signoff-08, since no stage input
  differs, but that was not shown.
- Commit `dfb6d13`, after release 1.1, holds `lbl_valid`, `m_axi_arvalid`
  and `m_axi_rready` low in every cycle in which the synchronized core
  reset is asserted, so that no port transfers a word, request or beat
  while the logic behind it is in reset. Release 1.1 (`7b1d7e3`) lets one
  be transferred at the third `clk` edge after `rst_n` falls. The change
  has not yet been laid out or signed off, so every figure in this README
  is still release 1.1's.
- An error beat accepted at the second `clk` edge after `rst_n` falls
  sets `AXI_ERROR` by reading of the RTL, but no bench case makes one,
  because the bench's memory model clears its state at the first edge
  with `rst_n` low. No bench case puts a W1C of `DONE` or `AXI_ERROR` in
  the same `cfg_clk` cycle as its event, so "the event wins" is untested.
- With ideal drivers on the input pins, instead of the specification's
  BUFx2, the scan inputs miss hold at FF by 1.8 ps and the AXI4-Lite
  inputs by 0.9 ps (handoff-05); with the specification's drivers, which
  signoff-08 times, they meet it. The integration notes, section Clocks,
  give the delay that a top without drivers must add.
- The ECO's router pass over the routed block, which runs only when a
  repair changes a net, did not converge on signoff-06 (2,656 and then
  2,597 markers, each pass 23 minutes on 12 threads, then DRT-1231), nor
  on grt-11's database for one hold buffer, so any ECO that needs new
  wires is still out of reach. signoff-08 needed none.
- The flow's shift-mode session cannot time registers behind clock gates,
  whose enables `scan_en` holds open (OpenSTA passes no edge through an ICG
  with SE at 1); func mode times their scan inputs with the same figures.
- The ECO's `repair_design` estimates with wire load models (EST-0027);
  the stage's last report on the extracted wires is what judges slew.
- The macros' clocks: the row buffers arrive up to 31.3 ps after their
  registers at SS (signoff-08), because no earlier tree net lies within
  reach of their pins.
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
