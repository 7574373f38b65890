.PHONY: vt-mix fanout test-vt-mix test-fanout

vt-mix fanout test-vt-mix test-fanout: ODB = $(FLOW_RESULTS)/6_final.odb

vt-mix:
	checks/run_db_check.sh "VT MIX" checks/vt_mix.tcl $(ODB) build/db_checks/vt_mix.log

fanout:
	checks/run_db_check.sh FANOUT checks/fanout.tcl $(ODB) build/db_checks/fanout.log

test-vt-mix:
	checks/vt_mix_negative.sh $(ODB)

test-fanout:
	checks/fanout_negative.sh $(ODB)
