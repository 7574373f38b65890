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
