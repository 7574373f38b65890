# Only an ODB from the command line or the environment counts, since other makefiles may set their own.
SCAN_SHIFT_ODB = $(if $(filter command line environment,$(origin ODB)),$(ODB),$(FLOW_RESULTS)/6_final.odb)

.PHONY: scan-shift test-scan-shift

scan-shift:
	checks/scan_shift/run.sh $(SCAN_SHIFT_ODB) build/scan_shift/check

test-scan-shift:
	checks/scan_shift/negative.sh $(SCAN_SHIFT_ODB)
