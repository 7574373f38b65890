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
# The outline is frozen: 53% of the core at 4:1 for the synthesized netlist at RTL freeze, 313 rows.
export DIE_AREA = 0 0 343.172 88.793
export CORE_AREA = 2.052 2.160 341.172 86.670
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/io.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
# The srams are placed by script, but the macro placer still checks each one and its halo against the core
# height, which an upright sram nearly fills.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# placement
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
# Detailed routing lengthened some nets past the slew limit that repair had met on estimates, so
# repair keeps a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Left to cluster by load, a gated clock of up to 15 sinks got one leaf however far its sinks lay, and
# leaf buffers were pushed off the srams to their edges, up to 70 um from their sinks. Clusters of at
# most 16 sinks within 20 um, under the 20.7 um of an sram and its halos, keep each leaf on one side.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# timing is repaired in the post-tree hook, once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
# From the tree to the routed block, hold slack moved by -5.5 ps at the 1% point of scan inputs and
# -17.6 ps of data inputs in the first full run. A margin of 10 ps leaves the tail to the routed ECO,
# where a 20 ps margin took 3,704 endpoints and about 4,000 buffers at the tree, most of them scan inputs.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# eco stage, on extracted parasitics
# The setup margin is the first full run's slack at SS. The eco reads the same extraction as sign-off,
# so hold needs only a small margin.
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 2
export ECO_ROUTE = 0

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report_pre.tcl
