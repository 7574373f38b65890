.PHONY: eco-run

# The ECO stage on the routed database, in two rounds. Buffering with an incremental route is on here,
# where the flow settings leave it off: the route converged once the clock nets' spacing rules were taken
# off for it (runs/closure.rst). The first round trims the clock taps and repairs; its route moves the
# trimmed channels and the slack again (hold by -6.0 ps in the first run with the trim, runs/release.rst),
# so a second round, without the trim, repairs what the first round's route left on a fresh extraction,
# up to a hold floor of ECO_HOLD_MARGIN. Where the first round left no miss, the second keeps the database.
eco-run:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_1 ECO_ROUTE=1 \
		ECO_TRIM=1 ECO_HOLD_FLOOR=0 \
		ECO_IN=$(abspath $(FLOW_RESULTS)/5_3_fillcell.odb) ECO_OUT=$(abspath $(FLOW_RESULTS)/5_4_eco_1.odb) \
		ECO_RECORD=$(abspath $(FLOW_WORK)/eco_record_1.txt)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_ROUTE=1 \
		ECO_TRIM=0 ECO_HOLD_FLOOR=$$(sed -n 's/^export ECO_HOLD_MARGIN = //p' flow/config.mk) \
		ECO_IN=$(abspath $(FLOW_RESULTS)/5_4_eco_1.odb) ECO_OUT=$(abspath $(FLOW_RESULTS)/5_4_eco.odb) \
		ECO_RECORD=$(abspath $(FLOW_WORK)/eco_record.txt)
