.PHONY: eco-run

# The ECO stage on the routed database. Buffering with an incremental route is on here, where the
# flow settings leave it off: the route converged once the clock nets' spacing rules were taken off
# for it (runs/closure.rst).
eco-run:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_ROUTE=1 \
		ECO_IN=$(abspath $(FLOW_RESULTS)/5_3_fillcell.odb) ECO_OUT=$(abspath $(FLOW_RESULTS)/5_4_eco.odb) \
		ECO_RECORD=$(abspath $(FLOW_WORK)/eco_record.txt)
