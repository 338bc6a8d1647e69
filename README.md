# Yildun-OCC

Yildun-OCC is the occlusion classifier of a TV frame-rate converter. It reads
a three-level pyramid of motion-vector records and two luma frames over a
256-bit AXI4 read master, labels every 8x8 block of one stripe (up to 4,096
pixels wide) as none, covering, uncovering or ambiguous, refines the blocks
along label boundaries on luma, and streams the finest labels to the
interpolator. It is a flat hard macro in ASAP7 at 1.125 GHz with nine SRAM
macros. It is not signed off: the design is placed, not yet routed.

![Placed Yildun-OCC, run place-04](runs/place.png)

The documents are in `doc/`: the Yildun-OCC specification, the interface
(ports and registers), the integration notes, the design review and the
tile-tag models. Runs and their records are in `runs/`.

## Targets and results

Bench figures are from commit `2c89fa1`, the function checks (coverage and
mutants) from the run on commit `0c8a8cf`, and placement from run
place-04 on commit `2c89fa1`. A dash means not measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_cycles_per_block`) | at most 27 cycles a block | 9.95 | bench `+test=workload` |
| 120 Hz, 3,840-pixel stripe | 27 cycles a block | 9.95 | as above |
| 120 Hz, 4,096-pixel stripe | 25.8 cycles a block | 9.95 | as above |
| Labels under `lbl_ready` low on a quarter of cycles | equal to the model, none lost or repeated | equal | bench `+test=backpressure` |
| Setup at SS, 1.125 GHz, 5% OCV, 25 ps uncertainty | slack at least 0 | +13.5 ps, TNS 0 (placed, ideal clocks, before repair) | place-04 |
| Stall path, single cycle with no exception | slack at least 0 | +157.8 ps into, +133.6 ps out of the worst copy (placed) | place-04 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | - (SS only: +24.6 ps) | place-04 |
| AXI4-Lite clock | 562.5 MHz, synchronous divide-by-two | generated clock in the constraints | |
| Scan shift at 250 MHz | slack at least 0 | met for the registers that OpenSTA times there; those behind clock gates are left to sign-off | place-04 |
| Cells | about 49,000 planned, 98,000 ceiling | 66,819 synthesized, 73,640 placed | place-04 |
| SLVT share | at most 28% of cells | 5.7% (placed) | place-04 |
| Outline | 1.6:1 at 54% starting utilisation | die 279.936 x 174.960 um, 1.6000:1, 54.5% planned | place-04 |
| Static IR drop | 1.5% per rail (block's share of 3%) | - | |
| Routing layers | signals M2 to M7, M8 and M9 left to the chip | - | |
| Coverage | 90% of lines and branches | passed | function checks on `0c8a8cf` |
| Mutants | 26 of 30, 14 of 20 in control | passed, 2 survivors | function checks on `0c8a8cf` |

## Status

Closed:
- Specification, interface, review table and integration notes.
- Full RTL at `LANES` = 1, a reference model, and a self-checking top-level
  testbench of eleven runs, all passing. Coverage and mutants pass.
- Placement at SS with scan, 5% OCV and uncertainty, with no failing path
  (place-04), and the stall path closed as an ordinary single-cycle path.
- Murphi models of the tile-tag protocol (`make model`, outside CI).
- Constraints by mode, ORFS synthesis, and the own Tcl stages through
  floorplan, macro and pin placement, power grid, scan insertion and
  placement, with the placed-design check.
- Four-state Icarus check after each reset (`scripts/xcheck.sh`).

Open:
- Timing after the clock tree, with extracted parasitics, at the fast
  corner for hold. Placed timing meets at SS with ideal clocks (place-04).
- Clock trees, routing, GDS, hand-off views and a whole sign-off run.
- Scan shift simulation through every chain, skew and insertion delay
  scripts, IR drop, and the M8 strap pitch for the integration notes.
- Mutant survivors: the refiner's update credit (`occ_refine_schedule.sv`)
  and its origin issue condition (`occ_refine_origin.sv`). No port-visible
  consequence of the first was found: in every run the credit is never
  zero when it is read.
- The cell count is 37% over the planned 49,000; the plan's estimates were
  corrected, see the specification, section Units and data flow.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout (`$PYTHON_EXE` with the klayout module),
and `rumur` for the models. The kit is ASAP7 as installed with the flow.

## Test command

    make ci

This runs `signoff` on the function (lock, design, bench, coverage and
mutants), the flow from synthesis through placement with its placed timing
reports, the floorplan and scan check and its failure demonstration,
`signoff --early` on the placed database, and the four-state check.

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
