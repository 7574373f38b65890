FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/smr/base
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the platform overwrites DONT_USE_CELLS, so it goes on the command line
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=4 EQ_TAPS=$(EQ_TAPS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place macro-access check-floorplan test-check-floorplan placed-timing layout-png

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

macro-access: place
	mkdir -p $(FLOW_WORK)/macro_access
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_WORK)/macro_access \
		openroad -exit -no_init -threads 4 -log $(FLOW_WORK)/macro_access/macro_access.log \
		flow/scripts/macro_access.tcl

check-floorplan: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads 4 flow/check_floorplan.tcl

test-check-floorplan: place
	flow/tests/check_floorplan_negative.sh $(FLOW_RESULTS)/3_place.odb

placed-timing: place
	ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 flow/scripts/placed_timing.tcl \
		> $(FLOW_WORK)/placed_timing.log 2>&1
	grep -E "^(tns|wns|worst slack)" $(FLOW_WORK)/placed_timing.log

# the layout picture of runs/ and the README, drawn from the placed database
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
layout-png: place
	echo "read_db $(FLOW_RESULTS)/3_place.odb" > $(FLOW_WORK)/write_def.tcl
	echo "write_def $(FLOW_WORK)/3_place.def" >> $(FLOW_WORK)/write_def.tcl
	openroad -exit -no_init $(FLOW_WORK)/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1
	$(PYTHON_EXE) tools/layout_png.py $(FLOW_WORK)/3_place.def runs/place.png --width 900 \
		--lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram_256x128.lef
