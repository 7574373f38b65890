.PHONY: eco-run

# the ECO stage on the routed database
eco-run:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_IN=$(abspath $(FLOW_RESULTS)/5_3_fillcell.odb) ECO_OUT=$(abspath $(FLOW_RESULTS)/5_4_eco.odb) \
		ECO_RECORD=$(abspath $(FLOW_WORK)/eco_record.txt)
