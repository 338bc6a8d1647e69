# Yildun-OCC build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

OUTPUT ?= build
BUILD ?= $(OUTPUT)/flow
RTL_DIR ?= $(CURDIR)/rtl
THREADS ?= 4

STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/yildun_occ/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	RTL_DIR=$(RTL_DIR) 'DONT_USE_CELLS=$(DONT_USE)'
ORFS = $(ORFS_MAKE) WORK_HOME=$(ORFS_WORK)
UNITS_WORK = $(abspath $(BUILD))/units
OPENROAD = BUILD=$(BUILD) openroad -threads $(THREADS) -no_init -no_splash -exit

.PHONY: synth unit-cells floorplan global-place place cts route eco final gds views scan-shift scan-shift-fails power-sources clock-report clock-paths design-figures stall-path figures-fails check-placed check-placed-fails pin-order pin-order-fails handoff-readback handoff-readback-fails clean FORCE

synth: $(BUILD)/synth.odb
unit-cells: $(REPORTS)/unit_cells.txt
floorplan: $(BUILD)/pdn.odb
global-place: $(REPORTS)/global_place_flow.rpt $(REPORTS)/global_place_func.rpt $(REPORTS)/global_place_shift.rpt
place: $(REPORTS)/place_flow.rpt $(REPORTS)/place_func.rpt $(REPORTS)/place_shift.rpt
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/final.gds $(BUILD)/views/yildun_occ_slow_late.lib $(BUILD)/views/yildun_occ_fast_late.lib \
	$(BUILD)/views/yildun_occ_func.sdc $(BUILD)/views/yildun_occ_shift.sdc $(BUILD)/views/yildun_occ_pin_order.txt
pin-order: $(BUILD)/views/yildun_occ_pin_order.txt

# Stamps
# A stamp is rewritten only when the content of its inputs changes, so that make's dates follow content.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Synthesis
$(STAMPS)/synth.hash: flow/config.mk flow/yildun_occ.sdc flow/synth_keep.tcl $(RTL_DIR)/occ_pkg.sv \
	$(sort $(wildcard $(RTL_DIR)/*.sv))

$(BUILD)/synth.odb: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Cells by unit, from a hierarchical synthesis beside the flat one
$(REPORTS)/unit_cells.txt: $(STAMPS)/synth.hash flow/unit_cells.py
	@mkdir -p $(REPORTS)
	$(ORFS_MAKE) WORK_HOME=$(UNITS_WORK) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth
	$(ORFS_MAKE) WORK_HOME=$(UNITS_WORK) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 flow/unit_cells.py $(UNITS_WORK)/reports/asap7/yildun_occ/base/synth_stat.txt | tee $@

# Stages in OpenROAD, each from the database before it
define stage
$(STAMPS)/$(1).hash: $(BUILD)/$(2).odb flow/$(1).tcl flow/settings.tcl $(3)

$(BUILD)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

TIMING = flow/timing.tcl flow/yildun_occ.sdc
$(eval $(call stage,floorplan,synth))
$(eval $(call stage,macros,floorplan))
$(eval $(call stage,pins,macros))
$(eval $(call stage,taps,pins))
$(eval $(call stage,pdn,taps))
$(eval $(call stage,scan,pdn))
$(eval $(call stage,global_place,scan,$(TIMING)))
$(eval $(call stage,place,global_place,$(TIMING)))
CORNERS = flow/corners.tcl flow/yildun_occ.sdc
$(eval $(call stage,cts,place,$(CORNERS) flow/clock_balance.tcl))
$(eval $(call stage,global_route,cts,$(CORNERS)))
$(eval $(call stage,global_route_shift,global_route,$(CORNERS) flow/shift.sdc))
$(eval $(call stage,route,global_route_shift))

# ECO on the routed block: hold in shift mode, then hold, slew and the cfg_clk delay in func mode
ECO = $(CORNERS) flow/eco_procs.tcl flow/extract.tcl flow/func.sdc flow/shift.sdc
$(eval $(call stage,eco_shift,route,$(ECO)))
$(eval $(call stage,eco,eco_shift,$(ECO) flow/clock_balance.tcl))

# Final database, DEF, netlists, abstract and parasitics
$(STAMPS)/final.hash: $(BUILD)/eco.odb flow/final.tcl flow/settings.tcl

$(BUILD)/final.odb: $(STAMPS)/final.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# GDS streamed with KLayout
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.sh
	bash scripts/stream_gds.sh $(BUILD) 2>&1 | tee $(LOGS)/stream_gds.log

# Timing views, one corner a session
# Each corner's OpenSTA model, moved to the block's own late and early timing
VIEW_MODEL = $(BUILD)/views/model
$(BUILD)/views/yildun_occ_%_late.lib $(BUILD)/views/yildun_occ_%_early.lib: $(BUILD)/final.odb flow/views.tcl \
		flow/views.sdc flow/func.sdc flow/yildun_occ.sdc scripts/port_timing.tcl flow/views_fit.py
	@mkdir -p $(VIEW_MODEL)
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log
	SOURCE=block CONSTRAINTS=views CORNER=$* REPORT_DIR=$(VIEW_MODEL) ARCS_FILE=$(VIEW_MODEL)/arcs_block_$*.txt \
	  $(OPENROAD) scripts/port_timing.tcl 2>&1 | tee $(LOGS)/views_block_$*.log
	SOURCE=views LIBERTY=$(VIEW_MODEL)/yildun_occ_$*.lib BLOCK_FIGURES=$(VIEW_MODEL)/port_timing_block_views_$*.txt \
	  CORNER=$* REPORT_DIR=$(VIEW_MODEL) ARCS_FILE=$(VIEW_MODEL)/arcs_model_$*.txt \
	  $(OPENROAD) scripts/port_timing.tcl 2>&1 | tee $(LOGS)/views_model_$*.log
	python3 flow/views_fit.py $(VIEW_MODEL)/yildun_occ_$*.lib $(VIEW_MODEL)/arcs_block_$*.txt \
	  $(VIEW_MODEL)/arcs_model_$*.txt $(BUILD)/views/yildun_occ_$*_late.lib $(BUILD)/views/yildun_occ_$*_early.lib \
	  2>&1 | tee $(LOGS)/views_fit_$*.log

# Constraints of each mode, written with both corners read
$(BUILD)/views/yildun_occ_%.sdc: $(BUILD)/final.odb flow/views.tcl flow/%.sdc flow/yildun_occ.sdc
	MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

# Pin order for the chip's top level
$(BUILD)/views/yildun_occ_pin_order.txt: $(BUILD)/final.odb scripts/pin_order.tcl
	DATABASE=$(BUILD)/final.odb PIN_ORDER=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(LOGS)/pin_order.log

# Show that the pin order check fails on a database with two pass-through pins swapped
pin-order-fails: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/bad
	$(OPENROAD) <(echo 'read_db $(BUILD)/final.odb; set block [ord::get_db_block]; set shapes {}; \
	  set swapped [list [$$block findBTerm {pix_in[0]}] [$$block findBTerm {pix_in[1]}]]; \
	  foreach bterm $$swapped { set pin [lindex [$$bterm getBPins] 0]; set box [lindex [$$pin getBoxes] 0]; \
	    lappend shapes [list [$$box getTechLayer] [$$box xMin] [$$box yMin] [$$box xMax] [$$box yMax]]; odb::dbBPin_destroy $$pin }; \
	  foreach bterm [lreverse $$swapped] shape $$shapes { set pin [odb::dbBPin_create $$bterm]; odb::dbBox_create $$pin {*}$$shape; \
	    $$pin setPlacementStatus FIRM }; \
	  write_db $(BUILD)/bad/pins_swapped.odb')
	! DATABASE=$(BUILD)/bad/pins_swapped.odb PIN_ORDER=$(BUILD)/bad/pin_order.txt $(OPENROAD) scripts/pin_order.tcl \
	  2>&1 | tee $(BUILD)/bad/pin_order.log
	grep -q "pix_in\[1\] at y .* is not north of bit 0" $(BUILD)/bad/pin_order.log

# Port timing of the block, with its own constraints and with the views', and of the views in a top
PORT_TIMING = $(BUILD)/final.odb scripts/port_timing.tcl flow/func.sdc flow/views.sdc flow/yildun_occ.sdc
$(REPORTS)/port_timing_block_func_%.txt: $(PORT_TIMING)
	@mkdir -p $(REPORTS)
	SOURCE=block CONSTRAINTS=func CORNER=$* REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/port_timing.tcl \
	  2>&1 | tee $(LOGS)/port_timing_block_func_$*.log
$(REPORTS)/port_timing_block_views_%.txt: $(PORT_TIMING)
	@mkdir -p $(REPORTS)
	SOURCE=block CONSTRAINTS=views CORNER=$* REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/port_timing.tcl \
	  2>&1 | tee $(LOGS)/port_timing_block_views_$*.log
$(REPORTS)/port_timing_views_%.txt: $(BUILD)/views/yildun_occ_%_late.lib $(BUILD)/views/yildun_occ_%_early.lib \
		$(REPORTS)/port_timing_block_func_%.txt scripts/port_timing.tcl
	SOURCE=views CORNER=$* REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/port_timing.tcl \
	  2>&1 | tee $(LOGS)/port_timing_views_$*.log

# Read-back of the views, with the block's timing at TT for the clock phase (make -j runs the timing side by side)
handoff-readback: $(foreach corner,slow fast,$(REPORTS)/port_timing_block_func_$(corner).txt \
		$(REPORTS)/port_timing_block_views_$(corner).txt $(REPORTS)/port_timing_views_$(corner).txt) \
		$(REPORTS)/port_timing_block_func_typical.txt $(REPORTS)/port_timing_block_views_typical.txt
	REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/handoff_readback.tcl 2>&1 | tee $(LOGS)/handoff_readback.log

# Show that the read-back fails on an abstract with an obstruction on M8, and on a slow late view that puts
# lbl_valid 20 ps earlier than the block
handoff-readback-fails: handoff-readback
	@mkdir -p $(BUILD)/bad/views
	sed 's/^  OBS$$/  OBS\n    LAYER M8 ;\n      RECT 0 0 10 10 ;/' $(BUILD)/views/yildun_occ.lef > $(BUILD)/bad/yildun_occ_m8.lef
	! LEF=$(BUILD)/bad/yildun_occ_m8.lef REPORT_DIR=$(BUILD)/bad $(OPENROAD) scripts/handoff_readback.tcl \
	  2>&1 | tee $(BUILD)/bad/handoff_readback.log
	grep -q "obstructs M8" $(BUILD)/bad/handoff_readback.log
	cp $(BUILD)/views/yildun_occ.lef $(BUILD)/views/yildun_occ_*_late.lib $(BUILD)/views/yildun_occ_*_early.lib \
	  $(BUILD)/bad/views/
	python3 flow/views_fit.py $(VIEW_MODEL)/yildun_occ_slow.lib $(VIEW_MODEL)/arcs_block_slow.txt \
	  $(VIEW_MODEL)/arcs_model_slow.txt $(BUILD)/bad/views/yildun_occ_slow_late.lib \
	  $(BUILD)/bad/views/yildun_occ_slow_early.lib --bias lbl_valid=-20
	cp $(REPORTS)/port_timing_block_*.txt $(BUILD)/bad/
	for corner in slow fast; do \
	  SOURCE=views VIEWS=$(BUILD)/bad/views CORNER=$$corner REPORT_DIR=$(BUILD)/bad $(OPENROAD) scripts/port_timing.tcl \
	    2>&1 | tee $(BUILD)/bad/port_timing_views_$$corner.log || exit 1; \
	done
	! VIEWS=$(BUILD)/bad/views REPORT_DIR=$(BUILD)/bad $(OPENROAD) scripts/handoff_readback.tcl \
	  2>&1 | tee $(BUILD)/bad/handoff_readback_timing.log
	grep -q "optimistic at lbl_valid" $(BUILD)/bad/handoff_readback_timing.log

# Placed timing by mode: the flow's own constraints, then each sign-off mode
# flow/report.tcl reads place.odb from its BUILD folder, so the global placement is reported from a folder of
# its own in which place.odb links to global_place.odb.
define report
$(STAMPS)/report_$(1)_$(2).hash: $(BUILD)/$(1).odb flow/report.tcl flow/settings.tcl $(TIMING) $(3)

$(REPORTS)/$(1)_$(2).rpt: $(STAMPS)/report_$(1)_$(2).hash | $(4)/place.odb
	@mkdir -p $(REPORTS)
	MODE=$(2) MODE_SDC=$(3) BUILD=$(4) openroad -threads $(THREADS) -no_init -no_splash -exit flow/report.tcl 2>&1 \
	  | tee $$@.log
	@if grep -E "STA-036[0-9]|not found" $$@.log; then echo "A constraint matches nothing"; exit 1; fi
	mv $$@.log $$@
endef

$(BUILD)/global_view/place.odb: $(BUILD)/global_place.odb
	@mkdir -p $(@D)
	ln -sfn ../global_place.odb $@

$(eval $(call report,global_place,flow,flow/yildun_occ.sdc,$(BUILD)/global_view))
$(eval $(call report,global_place,func,flow/func.sdc,$(BUILD)/global_view))
$(eval $(call report,global_place,shift,flow/shift.sdc,$(BUILD)/global_view))
$(eval $(call report,place,flow,flow/yildun_occ.sdc,$(BUILD)))
$(eval $(call report,place,func,flow/func.sdc,$(BUILD)))
$(eval $(call report,place,shift,flow/shift.sdc,$(BUILD)))

# Floorplan and scan targets on the placed database
# CI gives the global placement (CHECK_STAGE=global_place), the full build the detailed one.
CHECK_STAGE ?= place
CHECK_DB = $(BUILD)/$(CHECK_STAGE).odb
CHECK_PLACED = PLACEMENT=$(if $(filter global_place,$(CHECK_STAGE)),global,detailed) $(OPENROAD) scripts/check_placed.tcl

check-placed: $(CHECK_DB)
	PLACED_DB=$(CHECK_DB) $(CHECK_PLACED)

# Show that the check fails on a database with one macro turned by 90 degrees
check-placed-fails: $(CHECK_DB)
	@mkdir -p $(BUILD)/bad
	$(OPENROAD) <(echo 'read_db $(CHECK_DB); \
	  set inst [lindex [lmap i [[ord::get_db_block] getInsts] {expr {[[$$i getMaster] isBlock] ? $$i : [continue]}}] 0]; \
	  $$inst setPlacementStatus PLACED; $$inst setOrient R90; $$inst setPlacementStatus FIRM; write_db $(BUILD)/bad/rotated.odb')
	! PLACED_DB=$(BUILD)/bad/rotated.odb $(CHECK_PLACED)

# IR feed points at the chip's M8 crossings
power-sources: signoff/power_sources.toml

signoff/power_sources.toml: $(BUILD)/final.odb scripts/power_sources.tcl
	SOURCES_DB=$(BUILD)/final.odb SOURCES_FILE=$@ $(OPENROAD) scripts/power_sources.tcl

# Project figures on the final database: clock trees, SLVT share and outline, and the stall path
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
FINAL_SPEF = SPEF_SLOW=$(BUILD)/views/yildun_occ.spef SPEF_FAST=$(BUILD)/views/yildun_occ.spef

clock-report: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb REPORT_DIR=$(REPORTS) $(FINAL_SPEF) $(OPENROAD) scripts/clock_report.tcl

# Each clock's path from its pin and the parts of its insertion delay, at each corner, with and without drivers
clock-paths: $(BUILD)/final.odb
	@mkdir -p $(REPORTS)
	for corner in slow fast; do \
	  for constraints in views func; do \
	    CORNER=$$corner CONSTRAINTS=$$constraints REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/clock_paths.tcl \
	      2>&1 | tee $(LOGS)/clock_paths_$${constraints}_$$corner.log || exit 1; \
	  done; \
	done

design-figures: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/design_figures.tcl

stall-path: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb REPORT_DIR=$(REPORTS) $(FINAL_SPEF) $(OPENROAD) scripts/stall_path.tcl

# Show that each fails: no tree on the placed database, too much SLVT, a widened die, a multicycle stall copy
figures-fails: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/bad
	! DATABASE=$(BUILD)/place.odb REPORT_DIR=$(BUILD)/bad $(OPENROAD) scripts/clock_report.tcl
	grep -q "has no tree" $(BUILD)/bad/clock_report.rpt
	DATABASE=$(BUILD)/place.odb BAD_DIR=$(BUILD)/bad $(OPENROAD) scripts/design_figures_fails.tcl
	! DATABASE=$(BUILD)/bad/slvt.odb REPORT_DIR=$(BUILD)/bad $(OPENROAD) scripts/design_figures.tcl
	grep -q "SLVT share .* is above" $(BUILD)/bad/design_figures.rpt
	! DATABASE=$(BUILD)/bad/wide.odb REPORT_DIR=$(BUILD)/bad $(OPENROAD) scripts/design_figures.tcl
	grep -q "die aspect ratio" $(BUILD)/bad/design_figures.rpt
	! DATABASE=$(BUILD)/place.odb MODE_SDC=tests/cases/stall_multicycle.sdc REPORT_DIR=$(BUILD)/bad $(OPENROAD) \
	  scripts/stall_path.tcl
	grep -q "set_multicycle_path covers stall paths" $(BUILD)/bad/stall_path_func.rpt

# Scan shift through every chain of the routed netlist
scan-shift: $(BUILD)/final.odb
	bash scripts/scan_shift.sh --chains $(BUILD)/scan_chains.txt $(BUILD)/final.odb

# Show that the scan shift check fails on a netlist with one chain broken
scan-shift-fails: $(BUILD)/final.odb
	bash scripts/scan_shift.sh --demo-fault --chains $(BUILD)/scan_chains.txt $(BUILD)/final.odb

clean:
	rm -rf $(BUILD)

# Function: design, bench, coverage and mutants
SIGNOFF_CORES ?= 8
.PHONY: bench function early model layout-picture ci ci-function ci-flow xcheck xcheck-fails signoff
bench:
	signoff run signoff/yildun_occ.toml --only lock,design,bench --out $(OUTPUT)/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run signoff/yildun_occ.toml --only lock,design,bench,coverage,mutants --out $(OUTPUT)/signoff/function \
	  -j $(SIGNOFF_CORES)

# Constraints and taps on the placed database, in every mode and corner
early: $(CHECK_DB)
	signoff run signoff/yildun_occ.toml --early $(CHECK_DB) --out $(OUTPUT)/signoff/early -j $(SIGNOFF_CORES)

# Proofs that two surviving mutants of the sign-off run can change no port, outside CI
# The refiner's update credit is never short when candidate 0 could load (mutant 5), and with one lane the
# classifier never offers an insert to a full work list (mutant 33). Each has tasks that must fail, and do.
.PHONY: proof
proof:
	@mkdir -p $(OUTPUT)/proof
	cd tests/cases && sby -f --prefix $(abspath $(OUTPUT))/proof/refine_credit refine_credit.sby
	cd tests/cases && sby -f --prefix $(abspath $(OUTPUT))/proof/work_list_room work_list_room.sby

# Murphi models of the tile tags, outside CI
model:
	bash scripts/run_models.sh $(OUTPUT)/models

# Layout picture of the routed block
layout-picture: $(BUILD)/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/views/yildun_occ.def runs/layout.png

# Pictures for the run records
# RUN names the run in a picture's title, for example make congestion-picture RUN=grt-03.
RUN ?= $(BUILD)
.PHONY: unit-picture congestion-picture marker-density

# Placement coloured by unit, from the global route's database
unit-picture: $(BUILD)/global_route.odb
	DATABASE=$(BUILD)/global_route.odb CELL_FILE=$(REPORTS)/unit_picture.txt $(OPENROAD) scripts/unit_picture.tcl
	$(PYTHON_EXE) scripts/unit_picture.py $(REPORTS)/unit_picture.txt runs/units.png "$(RUN)"

# Global routing usage over capacity
congestion-picture: $(BUILD)/global_route.odb
	DATABASE=$(BUILD)/global_route.odb GRID_FILE=$(REPORTS)/congestion_picture.txt $(OPENROAD) scripts/congestion_picture.tcl
	$(PYTHON_EXE) scripts/congestion_picture.py $(REPORTS)/congestion_picture.txt runs/congestion.png "$(RUN)"

# Router markers by the cells' local utilisation, from a marker report of the router (DRC=)
DRC ?= $(REPORTS)/route_drc.rpt
marker-density: $(BUILD)/global_route.odb
	DATABASE=$(BUILD)/global_route.odb CELL_FILE=$(REPORTS)/unit_picture.txt $(OPENROAD) scripts/unit_picture.tcl
	python3 scripts/marker_density.py $(REPORTS)/unit_picture.txt $(DRC)

# Four-state check after each reset, and its failure demonstration
xcheck:
	bash scripts/xcheck.sh

xcheck-fails:
	bash scripts/xcheck.sh --demo-fault

# Continuous integration
# The function part and the flow part run side by side on 2 and 4 cores, so 6 in all. Global placement runs
# mostly on one thread, so the flow part's reports, checks and early run follow it in turn on its 4 cores.
ci:
	$(MAKE) --no-print-directory -k -j2 ci-function ci-flow

ci-function:
	@TIMEFORMAT='ci: function part took %0lR'; time $(MAKE) --no-print-directory -k -j1 \
	  function xcheck xcheck-fails SIGNOFF_CORES=2

ci-flow:
	@TIMEFORMAT='ci: flow part took %0lR'; time $(MAKE) --no-print-directory -k -j1 \
	  global-place check-placed check-placed-fails early CHECK_STAGE=global_place THREADS=4 SIGNOFF_CORES=4

# Everything from a clean checkout to GDS, the sign-off command on it, then the project's own checks
# The own checks run even when the sign-off run fails, and the target fails when either does.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run, outside CI.
SIGNOFF_ARGS ?=
signoff: gds views power-sources
	status=0; \
	signoff run signoff/yildun_occ.toml --out $(OUTPUT)/signoff/yildun_occ -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  || status=1; \
	BUILD=$(BUILD) OUTPUT=$(OUTPUT) bash scripts/own_checks.sh || status=1; \
	exit $$status
