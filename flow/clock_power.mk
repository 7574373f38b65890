.PHONY: clock-power

CLOCK_POWER_ODB ?= build/flow/results/asap7/smr/base/6_final.odb
CLOCK_POWER_SIGNOFF ?= build/signoff/full
CLOCK_POWER_LOG ?= build/flow/clock_power.log

CLOCK_POWER_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CLOCK_POWER_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(CLOCK_POWER_NLDM)/asap7sc7p5t_$(family)_$(flavour)_TT_nldm_*.lib*)))

# clock network power of the sign-off power analysis, split into tree, gates and clock pins
clock-power: $(CLOCK_POWER_ODB) $(CLOCK_POWER_SIGNOFF)/parasitics/TT.spef \
		$(CLOCK_POWER_SIGNOFF)/activity/activity.tcl $(CLOCK_POWER_SIGNOFF)/power/macro0.lib \
		$(CLOCK_POWER_SIGNOFF)/power/ports.sdc $(CLOCK_POWER_SIGNOFF)/power/mode.sdc
	@test $(words $(CLOCK_POWER_LIBS)) -eq 15 || { echo "TT Liberty missing in $(CLOCK_POWER_NLDM)"; exit 1; }
	mkdir -p $(dir $(CLOCK_POWER_LOG))
	TT_LIBS="$(CLOCK_POWER_LIBS)" SRAM_LIB=$(CLOCK_POWER_SIGNOFF)/power/macro0.lib \
		ODB=$(CLOCK_POWER_ODB) SPEF=$(CLOCK_POWER_SIGNOFF)/parasitics/TT.spef \
		PORTS_SDC=$(CLOCK_POWER_SIGNOFF)/power/ports.sdc CLOCK_SDC=$(CLOCK_POWER_SIGNOFF)/power/mode.sdc \
		ACTIVITY=$(CLOCK_POWER_SIGNOFF)/activity/activity.tcl \
		openroad -exit -no_init -no_splash -threads 1 flow/scripts/clock_power.tcl > $(CLOCK_POWER_LOG) 2>&1 \
		|| { tail -5 $(CLOCK_POWER_LOG); exit 1; }
	@grep -q '^clock network' $(CLOCK_POWER_LOG)
	@sed -n '/^part /,$$p' $(CLOCK_POWER_LOG)

# signoff's power by part: the SRAMs with their configured power apart, the clock network, and
# registers and combinational logic by unit, with leakage by Vt
POWER_SPLIT_NETLIST ?= build/flow/results/asap7/smr/base/6_final.v
POWER_SPLIT_LOG ?= build/flow/power_split.log

.PHONY: power-split
power-split: $(POWER_SPLIT_NETLIST) $(CLOCK_POWER_SIGNOFF)/power/instances.tsv $(CLOCK_POWER_SIGNOFF)/report.json
	mkdir -p $(dir $(POWER_SPLIT_LOG))
	python3 tools/power_split.py --netlist $(POWER_SPLIT_NETLIST) \
		--instances $(CLOCK_POWER_SIGNOFF)/power/instances.tsv --report $(CLOCK_POWER_SIGNOFF)/report.json \
		--macro-mw $$(python3 -c "import tomllib; print(tomllib.load(open('signoff/smr.limits.toml', 'rb'))['power']['macro_mw']['fakeram_256x128'])") \
		> $(POWER_SPLIT_LOG) || { cat $(POWER_SPLIT_LOG); exit 1; }
	@cat $(POWER_SPLIT_LOG)
