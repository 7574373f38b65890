.PHONY: sram-reset test-sram-reset

# sram accesses in the core resets of the reset runs
sram-reset:
	checks/sram_access/sram_reset.sh normal .

# capture chip enables that reset to ones write all five sample SRAMs in every held reset cycle,
# which the check must refuse while both runs still pass
test-sram-reset:
	rm -rf build/sram_reset/late_access
	mkdir -p build/sram_reset/late_access
	cp -r rtl build/sram_reset/late_access/
	patch -d build/sram_reset/late_access -p1 --no-backup-if-mismatch < tests/cases/sram_reset_late_access.patch
	checks/sram_access/sram_reset.sh late_access build/sram_reset/late_access > build/sram_reset/negative.log 2>&1; \
	status=$$?; \
	cat build/sram_reset/negative.log; \
	if [ $$status -ne 0 ] && grep -Eq '^SRAM RESET FAIL: (\+test=reset_[a-z]+: [0-9]+ SRAM access(es)? later in a core reset(, |$$))+$$' \
			build/sram_reset/negative.log; then \
		echo "TEST SRAM RESET PASS: the check failed on the late accesses"; \
	else \
		echo "TEST SRAM RESET FAIL: the check did not fail on the late accesses alone (exit $$status)"; \
		exit 1; \
	fi
