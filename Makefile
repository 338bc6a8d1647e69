# Yildun-OCC build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD ?= build/flow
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

.PHONY: synth unit-cells floorplan place cts route final gds views scan-shift scan-shift-fails power-sources clock-report design-figures stall-path figures-fails check-placed check-placed-fails clean FORCE

synth: $(BUILD)/synth.odb
unit-cells: $(REPORTS)/unit_cells.txt
floorplan: $(BUILD)/pdn.odb
place: $(REPORTS)/place_flow.rpt $(REPORTS)/place_func.rpt $(REPORTS)/place_shift.rpt
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/final.gds $(BUILD)/views/yildun_occ_slow.lib $(BUILD)/views/yildun_occ_fast.lib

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
$(eval $(call stage,cts,place,$(CORNERS)))
$(eval $(call stage,global_route,cts,$(CORNERS)))
$(eval $(call stage,route,global_route))

# Final database, DEF, netlists, abstract and parasitics
$(STAMPS)/final.hash: $(BUILD)/route.odb flow/final.tcl flow/settings.tcl

$(BUILD)/final.odb: $(STAMPS)/final.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# GDS streamed with KLayout
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.sh
	bash scripts/stream_gds.sh $(BUILD) 2>&1 | tee $(LOGS)/stream_gds.log

# Timing views, one corner a session
$(BUILD)/views/yildun_occ_%.lib: $(BUILD)/final.odb flow/views.tcl flow/views.sdc flow/yildun_occ.sdc
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

# Placed timing by mode: the flow's own constraints, then each sign-off mode
define report
$(STAMPS)/report_$(1).hash: $(BUILD)/place.odb flow/report.tcl flow/settings.tcl $(TIMING) $(2)

$(REPORTS)/place_$(1).rpt: $(STAMPS)/report_$(1).hash
	@mkdir -p $(REPORTS)
	MODE=$(1) MODE_SDC=$(2) $(OPENROAD) flow/report.tcl 2>&1 | tee $$@.log
	@if grep -E "STA-036[0-9]|not found" $$@.log; then echo "A constraint matches nothing"; exit 1; fi
	mv $$@.log $$@
endef

$(eval $(call report,flow,flow/yildun_occ.sdc))
$(eval $(call report,func,flow/func.sdc))
$(eval $(call report,shift,flow/shift.sdc))

# Floorplan and scan targets on the placed database
check-placed: $(BUILD)/place.odb
	PLACED_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_placed.tcl

# Show that the check fails on a database with one macro turned by 90 degrees
check-placed-fails: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/bad
	$(OPENROAD) <(echo 'read_db $(BUILD)/place.odb; \
	  set inst [lindex [lmap i [[ord::get_db_block] getInsts] {expr {[[$$i getMaster] isBlock] ? $$i : [continue]}}] 0]; \
	  $$inst setPlacementStatus PLACED; $$inst setOrient R90; $$inst setPlacementStatus FIRM; write_db $(BUILD)/bad/rotated.odb')
	! PLACED_DB=$(BUILD)/bad/rotated.odb $(OPENROAD) scripts/check_placed.tcl

# IR feed points at the chip's M8 crossings
power-sources: signoff/power_sources.toml

signoff/power_sources.toml: $(BUILD)/final.odb scripts/power_sources.tcl
	SOURCES_DB=$(BUILD)/final.odb SOURCES_FILE=$@ $(OPENROAD) scripts/power_sources.tcl

# Project figures on the final database: clock trees, SLVT share and outline, and the stall path
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
FINAL_SPEF = SPEF_SLOW=$(BUILD)/views/yildun_occ.spef SPEF_FAST=$(BUILD)/views/yildun_occ.spef

clock-report: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb REPORT_DIR=$(REPORTS) $(FINAL_SPEF) $(OPENROAD) scripts/clock_report.tcl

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
.PHONY: bench function early model layout-picture ci xcheck xcheck-fails signoff
bench:
	signoff run signoff/yildun_occ.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run signoff/yildun_occ.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the placed database, in every mode and corner
early: place
	signoff run signoff/yildun_occ.toml --early $(BUILD)/place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# Murphi models of the tile tags, outside CI
model:
	bash scripts/run_models.sh build/models

# Layout picture of the routed block
layout-picture: $(BUILD)/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/views/yildun_occ.def runs/layout.png

# Four-state check after each reset, and its failure demonstration
xcheck:
	bash scripts/xcheck.sh

xcheck-fails:
	bash scripts/xcheck.sh --demo-fault

# Continuous integration
ci: function place check-placed check-placed-fails early xcheck xcheck-fails

# Everything from a clean checkout to GDS, the sign-off command on it, then the project's own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run, outside CI.
SIGNOFF_ARGS ?=
signoff: gds views power-sources
	signoff run signoff/yildun_occ.toml --out build/signoff/yildun_occ -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	bash scripts/own_checks.sh
