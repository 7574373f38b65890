# hand-off views of the final database: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC
# of each mode, each read back in the tool that chip integration uses
HANDOFF = build/handoff
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_ENV = RESULTS=$(FLOW_RESULTS) HANDOFF=$(HANDOFF) HANDOFF_CHECK=$(HANDOFF_CHECK) SMR_SDC=flow/sdc/smr.sdc
HANDOFF_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# the GDS reader and the layout picture need a Python with the klayout module
PYTHON_EXE ?= python3

.PHONY: handoff handoff-views test-handoff

handoff: finish
	views=0; $(MAKE) --no-print-directory handoff-views || views=1; \
	negative=0; $(MAKE) --no-print-directory test-handoff || negative=1; \
	if [ $$negative = 1 ]; then echo "handoff: FAIL, a check passed its bad input or could not run"; exit 1; fi; \
	failures=$$(grep -h ': FAIL' $(HANDOFF_CHECK)/*.log | paste -sd ';'); \
	if [ $$views = 1 ]; then echo "handoff: FAIL, $${failures:-the views were not written}"; exit 1; fi; \
	echo "handoff: PASS"

# from a final database that is already there
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_CHECK)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/smr.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/smr.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/smr.spef
	for corner in SS FF; do \
		HANDOFF_CORNER=$$corner $(HANDOFF_ENV) openroad -exit -no_init -threads 4 flow/scripts/handoff.tcl \
			> $(HANDOFF_CHECK)/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
		HANDOFF_MODE=$$mode $(HANDOFF_ENV) openroad -exit -no_init -threads 4 flow/scripts/handoff_sdc.tcl \
			> $(HANDOFF_CHECK)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	for corner in SS FF; do \
		HANDOFF_CORNER=$$corner $(HANDOFF_ENV) sta -no_init -exit flow/scripts/handoff_block.tcl \
			> $(HANDOFF_CHECK)/block_$$corner.log 2>&1 || exit 1; \
	done
	failed=0; \
	HANDOFF_LEF=$(HANDOFF)/smr.lef $(HANDOFF_ENV) openroad -exit -no_init flow/scripts/handoff_lef.tcl \
		> $(HANDOFF_CHECK)/lef.log 2>&1 || failed=1; \
	$(PYTHON_EXE) tools/handoff_gds.py $(HANDOFF)/smr.gds $(HANDOFF)/smr.lef --lyt $(HANDOFF_LYT) \
		--abstract fakeram_256x128 > $(HANDOFF_CHECK)/gds.log 2>&1 || failed=1; \
	for corner in SS FF; do \
		HANDOFF_LABEL=$$corner HANDOFF_LIBERTY=$(HANDOFF)/smr_$$corner.lib \
			HANDOFF_BLOCK_TIMING=$(HANDOFF_CHECK)/block_$$corner.tsv $(HANDOFF_ENV) \
			sta -no_init -exit flow/scripts/handoff_liberty.tcl > $(HANDOFF_CHECK)/liberty_$$corner.log 2>&1 || failed=1; \
	done; \
	for log in lef gds liberty_SS liberty_FF; do tail -n 1 $(HANDOFF_CHECK)/$$log.log; done; \
	exit $$failed

# Each check fails on a bad input: the FF view and a view without the block's derates against the SS
# timing, and an abstract with the pin fe_valid moved into the die.
HANDOFF_NEGATIVE = $(HANDOFF_CHECK)/negative
test-handoff:
	rm -rf $(HANDOFF_NEGATIVE)
	mkdir -p $(HANDOFF_NEGATIVE)
	! HANDOFF_LABEL=FF_against_SS HANDOFF_LIBERTY=$(HANDOFF)/smr_FF.lib HANDOFF_BLOCK_TIMING=$(HANDOFF_CHECK)/block_SS.tsv \
		$(HANDOFF_ENV) HANDOFF_CHECK=$(HANDOFF_NEGATIVE) sta -no_init -exit flow/scripts/handoff_liberty.tcl \
		> $(HANDOFF_NEGATIVE)/wrong_corner.log 2>&1
	grep "^liberty FF_against_SS: FAIL" $(HANDOFF_NEGATIVE)/wrong_corner.log
	! HANDOFF_LABEL=plain_SS HANDOFF_LIBERTY=$(HANDOFF_CHECK)/plain_SS.lib HANDOFF_BLOCK_TIMING=$(HANDOFF_CHECK)/block_SS.tsv \
		$(HANDOFF_ENV) HANDOFF_CHECK=$(HANDOFF_NEGATIVE) sta -no_init -exit flow/scripts/handoff_liberty.tcl \
		> $(HANDOFF_NEGATIVE)/no_derates.log 2>&1
	grep "^liberty plain_SS: FAIL" $(HANDOFF_NEGATIVE)/no_derates.log
	sed '/^  PIN fe_valid$$/,/^  END fe_valid$$/s/^\( *RECT\).*/\1  100 40 100.024 40.084 ;/' $(HANDOFF)/smr.lef \
		> $(HANDOFF_NEGATIVE)/smr.lef
	! HANDOFF_LEF=$(HANDOFF_NEGATIVE)/smr.lef $(HANDOFF_ENV) openroad -exit -no_init flow/scripts/handoff_lef.tcl \
		> $(HANDOFF_NEGATIVE)/lef.log 2>&1
	grep "^lef: FAIL" $(HANDOFF_NEGATIVE)/lef.log
	! $(PYTHON_EXE) tools/handoff_gds.py $(HANDOFF)/smr.gds $(HANDOFF_NEGATIVE)/smr.lef --lyt $(HANDOFF_LYT) \
		--abstract fakeram_256x128 > $(HANDOFF_NEGATIVE)/gds.log 2>&1
	grep "^gds: FAIL" $(HANDOFF_NEGATIVE)/gds.log
