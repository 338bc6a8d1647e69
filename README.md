# Yildun-OCC

Yildun-OCC is the occlusion classifier of a TV frame-rate converter. It reads
a three-level pyramid of motion-vector records and two luma frames over a
256-bit AXI4 read master, labels every 8x8 block of one stripe (up to 4,096
pixels wide) as none, covering, uncovering or ambiguous, refines the blocks
along label boundaries on luma, and streams the finest labels to the
interpolator. It is a flat hard macro in ASAP7 at 1.125 GHz with nine SRAM
macros, at the specification's outline (46,000.9 um2, 1.6:1). Release 1.0
is commit `7c51cd4`, tagged `v1.0`: one `make signoff` at that commit, in a
fresh clone with an empty build folder, gives SIGNOFF PASS and passes every
own check (run signoff-05), and `signoff run --release` on the same build
gives SIGNOFF PASS (release-02). The build repeated the earlier closing
build (signoff-04) figure for figure.

The commits after the release give both clock pins the same BUFx12 pin
buffer, build the `cfg_clk` delay chain from SLVT buffers so that the
match holds at FF too, write late and early timing views fitted to the
block's own derated timing with a read-back that fails on any optimistic
port figure, and add a clock path report (`make clock-paths`). One `make
signoff` with them (signoff-06, at `6f82272`) was stopped in the ECO
stage, whose router pass for the nets of one slew buffer had not
converged. The global route stage then learnt to split nets of many loads
whose slew its estimate misjudges (grt-10), and the next `make signoff`
(signoff-07, at `6d2a605`) came through the ECO with no router pass, but
failed sign-off: a split buffer and its net had one name, which broke
the final netlist for every check that reads it, and one clock leaf
reached 62.5 ps of clock slew at TT against 60 ps. Commits `36adf82` to
`2b92b38` mend both (distinct names, and the global route stage halves
each clock leaf estimated over 50 ps, after its first routes and in each
hold round); they are untried until a `make signoff` passes on them. The
global route stage ran through with them (grt-11: no clock leaf over 50
ps, no pin over the slew limit, setup -2.15 ps and hold +10.01 ps on its
estimates). Release 1.1 is not signed off. signoff-07's views were read
back in a top: every port group within -0.1 and 0.0 ps of the block's own
timing, and the phase where the domains meet +0.6 ps with the
specification's drivers and +4.1 ps without them at SS (handoff-04). The
figures below are those of release 1.0.

Release 1.0 was built on one machine, three times in one clone (signoff-04)
and once in a fresh clone (signoff-05), and those builds repeated each
other figure for figure. A fresh build of commit `7c51cd4` on another
machine of the same kind, with the same 14 threads, gave SIGNOFF PASS with
29 checks but did not repeat the detailed router: 25,697 markers after its
first iteration against 25,606, 0 after nine iterations instead of seven
(1 hour 31 minutes), and 756,633 um of wire against 756,749. Its sign-off
figures moved a little: func setup +20.2 ps at SS (+20.8 here), hold
+19.9 ps at SS (+19.4) and +5.0 ps at FF (the same), clock slew 50.1 ps at
TT (48.9), port register skew of `clk` 38.0 ps at SS (37.7), 48,338
markers in the deck's stock classes (48,054) and 73 hold swaps in the ECO
(71); power and IR drop were the same. The stages up to global route
repeated exactly. The detailed router's result can therefore differ
between machines at the same thread count, and the figures of a rebuild
can differ from those below by that much.

![Yildun-OCC as signed off (runs signoff-04 and signoff-05): macros, cell density, routing and pins by interface](runs/layout.png)

The documents are in `doc/`: the Yildun-OCC specification, the interface
(ports and registers), the integration notes, the release notes, the
design review and the tile-tag models. Runs and their records are in `runs/`.

## Targets and results

Every figure below is from the sign-off run signoff-04 (commit `4743707`,
routed by route-11 and mended by eco-05) or from the project's own scripts
on its final database, unless the row names another run. signoff-05, one
`make signoff` at commit `7c51cd4`, gave the same figures, the sign-off
report's and `runs/signoff.csv` included. The runs before them (signoff-02,
signoff-03) are in `runs/`. The slack, power and IR drop figures marked as
estimates rest on the SRAM macros' typical-only views (0.7 V, 25 C), which
the constraints read at SS and FF with a 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_cycles_per_block`) | at most 27 cycles a block | 9.56 over 42,159 cycles, three frames back to back from cold caches | signoff-04's bench, `+test=workload` |
| 120 Hz, 3,840-pixel stripe | 27 cycles a block | 9.56 | as above |
| 120 Hz, 4,096-pixel stripe | 25.8 cycles a block | 9.56 | as above |
| Labels under `lbl_ready` low on a quarter of cycles | equal to the model, none lost or repeated | equal, 0 errors over 34,980 cycles: 168 label words in three frames, `lbl_ready` low on 4,616 cycles, a word held on 603; the same run passes on the final netlist at four seeds | signoff-04's bench and gatesim, `+test=backpressure` |
| Setup, func, 1.125 GHz, 5% OCV, 25 ps uncertainty | slack at least 0 | estimate: SS +20.8 ps, TT +183.7 ps, FF +257.2 ps | signoff-04 |
| Stall path, single cycle with no exception | slack at least 0 | estimate: every stall path met, smallest slack in the report +35.2 ps (setup +39.9 ps at SS, hold +41.7 ps at FF); no exception touches them | signoff-04's database and SPEF, `scripts/stall_path.tcl` |
| Hold, func, 8 ps uncertainty | slack at least 0 | estimate: SS +19.4 ps, TT +11.4 ps, FF +5.0 ps | signoff-04 |
| Scan shift at 250 MHz | slack at least 0 | estimate: setup +1,810.6 ps or more; hold SS +19.4 ps, TT +11.4 ps, FF +5.0 ps | signoff-04 |
| Clock trees | clock slew 60 ps at TT; port registers within 44.4 ps of the mean arrival | clock slew 48.9 ps at TT; port register skew of `clk` 37.7 ps at SS, 36.2 ps at TT, 36.5 ps at FF; `clk` skew 139.4 ps; `clk` registers 515.4 ps mean latency at SS (290.0 ps at FF); macros' clock pins 400.2 to 515.8 ps at SS | signoff-04, `scripts/clock_report.tcl` |
| AXI4-Lite clock | 562.5 MHz, synchronous divide-by-two; `cfg_clk` within 8 ps of `clk` where the domains meet, at SS | generated clock in the constraints; `cfg_clk` 1.8 ps after `clk` where the domains meet at SS (19.0 ps before it at FF) | signoff-04's database, `scripts/clock_report.tcl` |
| Slew and capacitance | 320 ps, Liberty's capacitance limits | 0 pins over at SS, TT and FF; worst 316.6 ps at SS, 14.3 fF | signoff-04 |
| Cells | about 49,000 planned, 98,000 ceiling | 77,794 placed with taps; 62,204 logic cells, buffers and ties aside; 67,125 after synthesis | signoff-04 |
| SLVT share | at most 28% of cells | 6.61% of 77,794 standard cells | signoff-04's database, `scripts/design_figures.tcl` |
| Outline | die at most 46,100 um2, aspect 1.595 to 1.605, 54% starting utilisation | die 271.296 x 169.560 um (46,000.9 um2), 1.60000:1; starting utilisation 54.09% (place-06), 57.8% after routing | signoff-04 |
| Power | | estimate: 77.89 mW on the workload at TT | signoff-04 |
| Static IR drop | 1.5% per rail (block's share of 3%) | estimate: VDD 0.957%, VSS 0.662%, fed at the M8 crossings | signoff-04 |
| Routing layers | signals M2 to M7, M8 and M9 left to the chip | M2 to M7, 756,749 um, 906,532 vias; 0 router markers, 0 shorts, 0 opens, 0 antenna violations | route-11, signoff-04 |
| DRC (kit deck) | no marker | 0 markers in 258 rules on 96 of 476 windows (48,054 in the 15 rules that stock blocks break too, not judged) | signoff-04 |
| LVS (trace of the GDS) | every pin on its net | 0 shorts, 0 of 80,051 nets open | signoff-04 |
| Coverage | 90% of lines and branches | 99.62% of lines, 99.34% of branches | signoff-04 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 100%; one survivor, shown by proof to change no port (`make proof`) | signoff-04 |
| CI time | about 20 minutes | 18m14s from an empty clone (function part 9m26s, flow part 18m14s, 11 minutes of it in global placement), beside a 14-thread rebuild | ci-01, `.ci/run` at commit `f3d769a`, 6 cores |

## Status

The RTL was frozen at commit `2c89fa1`; one change since, in
`occ_stall.sv`, removes seven unloaded inverters (commit `1ce924e`). The die
outline is derived from that netlist (see the specification, section
Floorplan).

Closed:
- Specification with its floorplan, power grid and clock tree, interface,
  review table and integration notes (with the chip's M8 strap pitch).
- Full RTL at `LANES` = 1, a reference model, and a self-checking top-level
  testbench of twelve runs, all passing, among them a sustained workload of
  42,159 cycles over three frames (9.56 cycles a block) and a refine-rate
  run. Coverage and mutants pass; the one surviving mutant (the refiner's
  update credit) is shown to change no port by a SymbiYosys proof (`make
  proof`, outside CI).
- Constraints by mode, ORFS synthesis, and the own Tcl stages through
  floorplan, macro and pin placement, power grid, scan insertion,
  placement, clock trees, global routing, detailed routing to the router's
  own end, the ECO stages, fill, the final database, SPEF, GDS (KLayout)
  and a Liberty view and SDC for each corner and mode.
- Sign-off: SIGNOFF PASS from one `make signoff` at commit `7c51cd4` in a
  fresh clone with an empty build folder (signoff-05, 3 hours 36 minutes
  on 14 threads), 28 checks passed and 6 not applicable (frozen, antenna,
  rebuilt, levels, faults, record), with an empty pending list, and the
  own checks 10 run, 0 failed. It repeated signoff-04, the closing build
  that had been started three times in one clone. `runs/signoff.csv`
  holds their figures. The release run on signoff-05's build (`signoff
  run --release`, release-02) passed 29 checks, the record check
  included; the release is tagged `v1.0`.
- Hand-off views from the signed-off database (`make views`, and `make
  signoff`): GDS, LEF abstract, netlists with and without supplies, SPEF,
  Liberty at SS and FF, SDC for each mode and the pin order file. The
  abstract and Liberty were read back in a top (handoff-02, and handoff-03
  on signoff-05's views): every pin is reachable and nothing lies on M8 or
  M9. The integration notes give the clock pins, insertion delays and
  phase, the port budgets with their slack, the power connection, the
  pin order and the hand-off files, with figures from signoff-05 and
  handoff-03.
- The tree stage splits clock leaves whose loads lie far apart and moves
  each builder buffer beside its loads (grt-07), which brought the clock
  slew at TT from 100.1 ps (signoff-02) to 48.9 ps.
- The global route stage repairs hold again on its own final routes
  (grt-07). The ECO mends hold, setup, slew, the `cfg_clk` match and the
  port register skew by swapping cells to other threshold voltage flavors
  of the same footprint, so that no net is routed again (eco-04, eco-05):
  on the closing build 79 swaps and no rerouted net.
- The stall path closes as an ordinary single-cycle path with no exception
  (`scripts/stall_path.tcl`).
- Own checks, each seen to fail once on a bad input: scan shift through all
  32 chains, the four-state check after each reset, clock skew and latency,
  SLVT share and outline, the stall path and the pin order.
  `scripts/own_checks.sh` ran all ten targets on signoff-04's database and
  again within signoff-05's `make signoff`: 10 run, 0 failed.
- Murphi models of the tile-tag protocol (`make model`, outside CI).
- The test command meets its aim of about 20 minutes: 18m14s from an empty
  clone with every step passing (ci-01).

Open:
- Release 1.0's clock phase depends on what drives the clock pins. Its
  `clk` pin drives 32 fF of wire to the root of its tree, so the
  specification's BUFx2 driver adds 121.5 ps to `clk` at SS and 36.4 ps to
  `cfg_clk`, and release 1.0 was signed off with the two edges aligned at
  the inputs of those drivers. With ideal drivers and edges aligned at the
  pins, hold from `clk` to `cfg_clk` misses by 54.1 ps at SS and 18.5 ps at
  FF (handoff-03). On `main` both clock pins drive the same BUFx12 pin
  buffer. On the routed and extracted final database of signoff-07, which
  failed sign-off on other checks, the drivers add 36.9 ps to `clk` and
  33.4 ps to `cfg_clk` at SS, the phase where the domains meet is +0.6 ps
  with the drivers and +4.1 ps without them at SS (-15.5 and -14.4 ps at
  FF), and every path between the domains meets setup and hold at SS, TT
  and FF in both cases (handoff-04). Without drivers the scan inputs miss
  hold at FF by 1.0 ps.
- Release 1.0's Liberty views are nominal: its read-back (handoff-03)
  finds 28 port timings more than 10 ps from the block's own derated
  timing (up to 34.7 ps at SS on the `clk` ports, 53.9 ps on the AXI4-Lite
  inputs, 303.1 ps on the AXI4-Lite handshake outputs). On `main`
  `flow/views_fit.py` moves OpenSTA's model to the block's own late and
  early timing, and the read-back fails on any optimistic port figure and
  on a pessimistic one over 1.0 ps. On a placed trial database the four
  views equalled the block's timing at every port group, and the
  read-back's failure demonstration failed as it should (views-01). On
  signoff-07's final database every port group of the four views lay
  within -0.1 and 0.0 ps of the block's own timing, the read-back passed
  and both failure demonstrations failed as they should (handoff-04).
- The ECO's router pass over the routed block, which runs only when a
  repair changes a net, did not converge on signoff-06 (2,656 and then
  2,597 markers, each pass 23 minutes on 12 threads, then DRT-1231), so
  any ECO that needs new wires is still out of reach. signoff-07 needed
  none: the global route stage's split of wide nets (grt-10) kept every
  pin under the slew limit (worst 281.9 ps at SS, 316.6 ps in release
  1.0).
- signoff-07 failed sign-off on a buffer and a net of one name
  (`split_wide15807`), which stopped every check that reads the final
  netlist, and on one work list clock leaf at 62.5 ps of clock slew at TT
  (60 ps allowed), which the global routes had taken the long way; the
  tree stage had estimated it at 35.8 ps at SS. Commits `36adf82` to `2b92b38` mend
  both and are untried.
- `cfg_clk` was matched to `clk` at SS only in release 1.0 (1.8 ps where
  the domains meet, 19.0 ps early at FF). The SLVT delay chain on `main`
  tracked over the corners on placement estimates (+3.2 ps at SS and
  -0.5 ps at FF on the tree stage's database of signoff-06, from ideal
  edges at the pins), but not on the routed wires: with the
  specification's drivers the clock report of signoff-07 gives `cfg_clk`
  0.4 ps after `clk` at SS and 15.9 ps before it at FF, since routing
  added wire delay, which does not shrink at FF, to the `clk` paths.
- The flow's shift-mode session cannot time registers behind clock gates,
  whose enables `scan_en` holds open (OpenSTA passes no edge through an ICG
  with SE at 1); func mode times their scan inputs with the same figures.
- The ECO's `repair_design` estimates with wire load models (EST-0027);
  the stage's last report on the extracted wires is what judges slew.
- The global route stage of the closing build ended at -15.45 ps of setup
  after an unfinished repair (grt-07); the extracted wires gave +5.2 ps and
  the ECO +20.8 ps. Its hold repair started at -60.3 ps after the setup
  repair, against -35.3 ps before it, and most of the logged endpoints of
  its 2,562 hold buffers were the work list's block bank and the frame
  configuration registers; why grt-06 needed only 933 was not read. With
  the `clk` pin buffer (grt-08) the same stage ends at +7.26 ps with 1,231.
- The macros' clocks: the row buffers arrive after their registers (cts-07:
  30 to 35 ps at SS on placement estimates), because no earlier tree net
  lies within reach of their pins.
- The sign-off command still lists the refiner's update credit
  (`occ_refine_schedule.sv`) as a surviving mutant; the proof that it
  changes no port runs outside CI and the sign-off command.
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
