.PHONY: hold-change
# change of each endpoint's hold slack at FF, func mode, from the tree step (placement estimates) to
# the final database (extracted), by endpoint kind: the measurement behind the repair margins
hold-change: finish
	ODB=$(FLOW_RESULTS)/4_cts.odb HOLD_TABLE=$(FLOW_WORK)/hold_tree.txt \
		openroad -exit -no_init -threads 4 flow/scripts/hold_slack.tcl > $(FLOW_WORK)/hold_tree.log 2>&1
	ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef HOLD_TABLE=$(FLOW_WORK)/hold_final.txt \
		openroad -exit -no_init -threads 4 flow/scripts/hold_slack.tcl > $(FLOW_WORK)/hold_final.log 2>&1
	python3 tools/hold_change.py $(FLOW_WORK)/hold_tree.txt $(FLOW_WORK)/hold_final.txt
