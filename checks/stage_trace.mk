.PHONY: stage-trace test-stage-trace

STAGE_TRACE_BUILD ?= build/stage_trace
STAGE_TRACE_TAPS ?= 8 9 10 11 12 13 14
export STAGE_TRACE_BUILD

# the stage registers against the model's trace, for every accepted EQ_TAPS
stage-trace:
	mkdir -p $(STAGE_TRACE_BUILD)
	status=0; \
	for taps in $(STAGE_TRACE_TAPS); do \
		checks/stage_trace/stage_trace.sh normal . $$taps > $(STAGE_TRACE_BUILD)/normal_$$taps.log 2>&1 || status=1; \
		grep -E '^(EQ_TAPS|STAGE TRACE)' $(STAGE_TRACE_BUILD)/normal_$$taps.log | grep -v ' matches the model at k'; \
	done; \
	if [ $$status -eq 0 ]; then echo "STAGE TRACE PASS: EQ_TAPS $(STAGE_TRACE_TAPS)"; else echo "STAGE TRACE FAIL"; exit 1; fi

# one more register ahead of the branch metrics delays every later stage by a cycle, and the
# testbench must stop on the first of them
test-stage-trace:
	rm -rf $(STAGE_TRACE_BUILD)/late_metric
	mkdir -p $(STAGE_TRACE_BUILD)/late_metric
	cp -r rtl $(STAGE_TRACE_BUILD)/late_metric/
	patch -d $(STAGE_TRACE_BUILD)/late_metric -p1 --no-backup-if-mismatch < tests/cases/stage_trace_late_metric.patch
	STAGE_TRACE_RUNS=hint STAGE_TRACE_CASES=short_b checks/stage_trace/stage_trace.sh late_metric \
		$(STAGE_TRACE_BUILD)/late_metric 14 > $(STAGE_TRACE_BUILD)/negative.log 2>&1; \
	status=$$?; \
	grep -E '^(EQ_TAPS|STAGE TRACE)' $(STAGE_TRACE_BUILD)/negative.log; \
	if [ $$status -ne 0 ] && grep -q '^EQ_TAPS 14 hint: BENCH FAIL hint: stage trace: predictor of step 1 in cycle 20 after det_start' \
			$(STAGE_TRACE_BUILD)/negative.log; then \
		echo "TEST STAGE TRACE PASS: the testbench stopped on the delayed stage"; \
	else \
		echo "TEST STAGE TRACE FAIL: the testbench did not stop on the delayed stage (exit $$status)"; \
		exit 1; \
	fi
