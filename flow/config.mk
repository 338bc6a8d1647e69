# Yildun-OCC synthesis settings

export DESIGN_NAME = yildun_occ
export DESIGN_NICKNAME = yildun_occ
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

# Read the package ahead of the units
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/occ_pkg.sv \
	$(filter-out %/occ_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/yildun_occ.sdc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

# SRAM macros
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# Map at the slow corner with LVT flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and the generic ABC pass cost about 160 ps on wide adders at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# Register files stay flip-flops
export SYNTH_MEMORY_MAX_BITS = 16384

export NUM_CORES = 4
