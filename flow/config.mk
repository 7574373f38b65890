FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = smr
export DESIGN_NICKNAME = smr
export PLATFORM = asap7

# synthesis
EQ_TAPS ?= 14
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = EQ_TAPS $(EQ_TAPS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/sdc/smr.sdc
# SDC_FILE is unset by the time the clock tree hook sources the SDC again
export SMR_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep.tcl

# sram views, read from the platform
SRAM = fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/io.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
# The srams are placed by script, but the macro placer still checks each one and its halo against the core
# height, which an upright sram nearly fills.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# placement
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# timing is repaired in the post-tree hook, once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report_pre.tcl
