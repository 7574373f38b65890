FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/smr/base
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the platform overwrites DONT_USE_CELLS, so it goes on the command line
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=4 EQ_TAPS=$(EQ_TAPS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place macro-access check-floorplan test-check-floorplan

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
