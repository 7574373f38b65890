.PHONY: loop-latency test-loop-latency

loop-latency:
	checks/loop_latency/loop_latency.sh normal .

# four registers between the interpolator and the gain put the loop at 15 cycles, which the check must refuse
test-loop-latency:
	rm -rf build/loop_latency/extra_stages
	mkdir -p build/loop_latency/extra_stages
	cp -r rtl build/loop_latency/extra_stages/
	patch -d build/loop_latency/extra_stages -p1 --no-backup-if-mismatch < tests/cases/loop_latency_extra_stages.patch
	checks/loop_latency/loop_latency.sh extra_stages build/loop_latency/extra_stages > build/loop_latency/negative.log 2>&1; \
	status=$$?; \
	grep -E '^(step|FIGURE|error|LOOP LATENCY)' build/loop_latency/negative.log; \
	if [ $$status -ne 0 ] && grep -q '^LOOP LATENCY FAIL: loop latency [0-9]* cycles over the limit' build/loop_latency/negative.log; then \
		echo "TEST LOOP LATENCY PASS: the check failed on the extra stages"; \
	else \
		echo "TEST LOOP LATENCY FAIL: the check did not fail on the extra stages (exit $$status)"; \
		exit 1; \
	fi
