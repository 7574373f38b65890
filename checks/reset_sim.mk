.PHONY: reset-sim test-reset-sim

reset-sim:
	checks/reset_sim/reset_sim.sh normal

# without a reset the outputs stay unknown, and the check must say so
test-reset-sim:
	mkdir -p build/reset_sim
	checks/reset_sim/reset_sim.sh skip_reset +skip_reset > build/reset_sim/negative.log 2>&1; \
	status=$$?; \
	grep -E '^(error|RESET SIM FAIL)' build/reset_sim/negative.log | head -5; \
	if [ $$status -ne 0 ] && grep -q '^RESET SIM FAIL: unknown .* output' build/reset_sim/negative.log; then \
		echo "TEST RESET SIM PASS: the check failed on the run without a reset"; \
	else \
		echo "TEST RESET SIM FAIL: the check did not fail on an unknown output without a reset (exit $$status)"; \
		exit 1; \
	fi
