SHELL := /bin/bash
EQ_TAPS ?= 14
PYTHON ?= build/venv/bin/python
SIGNOFF ?= signoff
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test venv tables cases model-test lint bench signoff-bench signoff-ci flow-ci rtl-checks placed-checks early signoff own-checks clean

all: bench

# python environment
venv: build/venv/.done
build/venv/.done: tools/requirements.txt
	mkdir -p build
	/usr/bin/python3 -m venv build/venv
	build/venv/bin/pip install --quiet -r tools/requirements.txt
	touch $@

# model, tables and cases
tables: venv
	$(PYTHON) model/gen_tables.py --out rtl/smr_tables_pkg.sv

cases: venv
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_sector.py --out tests/cases
	$(PYTHON) model/gen_sector.py --eq-taps 8 --out tests/cases

model-test: venv
	$(PYTHON) -m pytest -q tests/model

# rtl
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module smr $(RTL) tb/models/fakeram_256x128.sv $(ICG_MODEL)

# bench in verilator, outside sign-off; the long bench process builds quickest unoptimized
bench:
	mkdir -p build/bench
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
		-Mdir build/bench/obj --top-module smr_tb $(RTL) tb/models/fakeram_256x128.sv $(ICG_MODEL) tb/smr_tb.sv > build/bench/build.log
	python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" | \
	while read args; do \
		build/bench/obj/Vsmr_tb $$args +period_ns=1.0 > build/bench/run.log 2>&1; \
		result=$$(grep -v '^- ' build/bench/run.log | tail -1); \
		echo "$$args: $$result $$(grep '^FIGURE' build/bench/run.log)"; \
		[ "$$result" = "BENCH PASS" ] || exit 1; \
	done

# the sector run at 8 taps, on copies of smr.sv and the bench with both defaults set, because
# the sign-off bench may not override the design's parameters
.PHONY: bench-sector-taps
SECTOR_TAPS := 8
BENCH_TAPS ?= build/bench-taps
bench-sector-taps:
	rm -rf $(BENCH_TAPS)
	mkdir -p $(BENCH_TAPS)/tb
	cp -r rtl $(BENCH_TAPS)/
	cp tb/smr_tb.sv $(BENCH_TAPS)/tb/
	sed -i -E 's/^(  parameter int EQ_TAPS = )[0-9]+$$/\1$(SECTOR_TAPS)/' $(BENCH_TAPS)/rtl/smr.sv
	sed -i -E 's/^(  localparam int EQ_TAPS = )[0-9]+;$$/\1$(SECTOR_TAPS);/' $(BENCH_TAPS)/tb/smr_tb.sv
	grep -q '^  parameter int EQ_TAPS = $(SECTOR_TAPS)$$' $(BENCH_TAPS)/rtl/smr.sv
	grep -q '^  localparam int EQ_TAPS = $(SECTOR_TAPS);$$' $(BENCH_TAPS)/tb/smr_tb.sv
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
		-Mdir $(BENCH_TAPS)/obj --top-module smr_tb $(addprefix $(BENCH_TAPS)/,$(RTL)) tb/models/fakeram_256x128.sv \
		$(ICG_MODEL) $(BENCH_TAPS)/tb/smr_tb.sv > $(BENCH_TAPS)/build.log
	$(BENCH_TAPS)/obj/Vsmr_tb +test=sector +period_ns=1.0 > $(BENCH_TAPS)/run.log 2>&1; \
	result=$$(grep -v '^- ' $(BENCH_TAPS)/run.log | tail -1); \
	echo "EQ_TAPS $(SECTOR_TAPS) +test=sector: $$result"; \
	[ "$$result" = "BENCH PASS" ]

# the test command: model tests, sign-off's function checks, the own checks on the RTL, and the flow
# through placement with the checks of the placed design
test: model-test
	$(MAKE) signoff-ci > build/signoff-ci.log 2>&1 & ci=$$!; \
	$(MAKE) rtl-checks > build/rtl-checks.log 2>&1 & rtl=$$!; \
	$(MAKE) flow-ci; flow=$$?; \
	wait $$ci; function=$$?; \
	wait $$rtl; own=$$?; \
	cat build/signoff-ci.log build/rtl-checks.log; \
	[ $$flow -eq 0 ] && [ $$function -eq 0 ] && [ $$own -eq 0 ]

rtl-checks:
	$(MAKE) --no-print-directory reset-sim test-reset-sim loop-latency test-loop-latency stage-trace test-stage-trace \
		sram-reset test-sram-reset sram-access bench-sector-taps

# sign-off
signoff-ci:
	$(SIGNOFF) run signoff/smr.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci

flow-ci: place
	$(MAKE) --no-print-directory -j 4 -O check-floorplan test-check-floorplan early placed-checks

placed-checks:
	$(MAKE) --no-print-directory vt-mix fanout test-vt-mix test-fanout scan-shift ODB=$(FLOW_RESULTS)/3_place.odb

early: place
	$(SIGNOFF) run signoff/smr.toml --early $(FLOW_RESULTS)/3_place.odb -j 4 --out build/signoff/early

# full sign-off: the layout from this checkout, the sign-off command and the project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
OWN_CHECKS = check-floorplan-final scan-shift reset-sim loop-latency stage-trace sram-reset vt-mix fanout handoff \
	test-check-floorplan test-scan-shift test-reset-sim test-loop-latency test-stage-trace test-sram-reset test-vt-mix \
	test-fanout
signoff: finish
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/smr.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > build/signoff/full.status
	$(MAKE) --no-print-directory own-checks
	[ "$$(cat build/signoff/full.status)" = 0 ]

# an own check that fails is open where signoff/pending lists it under its own name
own-checks:
	mkdir -p build/own
	failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > build/own/$$check.log 2>&1; then \
			echo "$$check: PASS"; \
		elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
			echo "$$check: OPEN ($$(tail -1 build/own/$$check.log))"; \
		else \
			echo "$$check: FAIL ($$(tail -1 build/own/$$check.log))"; failed=1; \
		fi; \
	done; \
	exit $$failed

signoff-bench:
	$(SIGNOFF) run signoff/smr.toml --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk flow/handoff.mk flow/eco.mk flow/clock_power.mk flow/hold.mk
-include checks/*.mk

clean:
	rm -rf build/bench build/signoff
