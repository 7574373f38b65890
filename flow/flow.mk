FLOW_WORK ?= build/flow
# runs repeat exactly only at a fixed thread count
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/smr/base
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the platform overwrites DONT_USE_CELLS, so it goes on the command line
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) EQ_TAPS=$(EQ_TAPS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_STAGES = synth floorplan place cts route finish

.PHONY: $(FLOW_STAGES) eco clock-report clock-report-final macro-access check-floorplan check-floorplan-final test-check-floorplan placed-timing cts-timing layout-png

# results are kept where the content of their inputs is unchanged, whatever the dates
# The flow's own finish target merges the GDS again on every call, so a kept stage skips the flow.
$(FLOW_STAGES):
	python3 flow/stage_stamps.py restore --work $(FLOW_WORK)
	if grep -qx $@ $(FLOW_WORK)/stamps/kept; then \
		echo "$@ kept"; \
	else \
		$(ORFS) $@ && \
		python3 flow/stage_stamps.py record $@ --work $(FLOW_WORK); \
	fi

# The ECO stage repairs the routed database on extracted parasitics and routes the change, between
# detailed routing and the finish stage, which reads its result as 5_route.odb.
eco: route
	python3 flow/stage_stamps.py restore --work $(FLOW_WORK)
	if grep -qx eco $(FLOW_WORK)/stamps/kept; then \
		echo "eco kept"; \
	else \
		$(MAKE) --no-print-directory eco-run && \
		cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
		python3 flow/stage_stamps.py record eco --work $(FLOW_WORK); \
	fi
finish: eco

macro-access: place
	mkdir -p $(FLOW_WORK)/macro_access
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_WORK)/macro_access \
		openroad -exit -no_init -threads 4 -log $(FLOW_WORK)/macro_access/macro_access.log \
		flow/scripts/macro_access.tcl

check-floorplan: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads 4 flow/check_floorplan.tcl

check-floorplan-final: finish
	PLACED_ODB=$(FLOW_RESULTS)/6_final.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads 4 flow/check_floorplan.tcl

test-check-floorplan: place
	flow/tests/check_floorplan_negative.sh $(FLOW_RESULTS)/3_place.odb

placed-timing: place
	ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 flow/scripts/placed_timing.tcl \
		> $(FLOW_WORK)/placed_timing.log 2>&1
	grep -E "^(tns|wns|worst slack)" $(FLOW_WORK)/placed_timing.log

# after the tree, with propagated clocks, at both corners
cts-timing: cts
	for corner in SS FF; do \
		CORNER_NAME=$$corner CLOCK_TREE_BUILT=1 ODB=$(FLOW_RESULTS)/4_cts.odb \
			openroad -exit -no_init -threads 4 flow/scripts/placed_timing.tcl > $(FLOW_WORK)/cts_timing_$$corner.log 2>&1; \
		echo $$corner; grep -E "^(tns|wns|worst slack)" $(FLOW_WORK)/cts_timing_$$corner.log; \
	done

# the layout picture of runs/ and the README, drawn from the final database
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
layout-png: finish
	$(PYTHON_EXE) tools/layout_png.py $(FLOW_RESULTS)/6_final.def runs/layout.png --width 900 \
		--lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram_256x128.lef

# clock insertion, spread and slew after the tree (placement estimates) and on the final database
clock-report: cts
	for corner in SS TT FF; do \
		CORNER_NAME=$$corner ODB=$(FLOW_RESULTS)/4_cts.odb openroad -exit -no_init -threads 4 \
			flow/scripts/clock_report.tcl 2>&1 | grep "^$$corner \|^clock report" || exit 1; \
	done > $(FLOW_WORK)/clock_report_cts.txt
	cat $(FLOW_WORK)/clock_report_cts.txt

clock-report-final: finish
	for corner in SS TT FF; do \
		CORNER_NAME=$$corner ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef \
			openroad -exit -no_init -threads 4 flow/scripts/clock_report.tcl 2>&1 | grep "^$$corner \|^clock report" || exit 1; \
	done > $(FLOW_WORK)/clock_report_final.txt
	cat $(FLOW_WORK)/clock_report_final.txt
