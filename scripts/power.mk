# CAPTURE POWER
# The slice of POWER_BUILD captures at the carriers' rate over a twentieth of
# a slot (tools/sim.mk), and is timed with its parasitics at the typical
# corner. The analysis comes from the sign-off run in POWER_SIGNOFF.
POWER_WINDOW_CYCLES ?= 27648
POWER_SIGNOFF ?= build/signoff/ula_slice
POWER_THREADS ?= 4
POWER_SELFTEST := $(POWER_OUT)/selftest

POWER_ENV = LEF_FILES="$(TECH_LEF) $(shell cat $(POWER_BUILD)/kit/lef.list) $(SRAM_LEFS)" \
	LIB_FILES="$(shell cat $(POWER_BUILD)/kit/lib_tt.list) $(SRAM_LIBS)" \
	DEF_FILE=$(POWER_BUILD)/ula_slice/final.def SPEF_FILE=$(POWER_BUILD)/ula_slice/final.spef \
	SDC_FILE=constraints/ula_slice.sdc ACTIVITY_SCOPE=capture_rate_tb/dut
POWER_STA = openroad -exit -no_splash -threads $(POWER_THREADS) scripts/power_capture.tcl

# $(1) activity, $(2) power log, $(3) figures
POWER_FIGURES = $(PYTHON) scripts/power_capture.py --config signoff/ula_slice.toml \
	--run-log $(CAPTURE_SIM)/run.log --window-cycles $(POWER_WINDOW_CYCLES) --signoff-run $(POWER_SIGNOFF) \
	--activity $(1) --power-log $(2) --out $(3)

.PHONY: power-capture power-capture-selftest

$(POWER_OUT)/capture_power.log: $(POWER_OUT)/capture.saif $(POWER_BUILD)/ula_slice/final.def \
		$(POWER_BUILD)/ula_slice/final.spef scripts/power_capture.tcl
	$(POWER_ENV) ACTIVITY_FILE=$< $(POWER_STA) > $@ 2>&1 || (tail -n 30 $@; rm -f $@; exit 1)

power-capture: $(POWER_OUT)/capture_power.log
	$(PYTHON) scripts/own_check.py power_capture -- \
		$(call POWER_FIGURES,$(POWER_OUT)/capture.saif,$<,$(POWER_OUT)/capture.txt)

# The figures must fail on the window's SAIF with every cell scope renamed,
# which the timer reads without an error, and on a window shorter than asked.
power-capture-selftest: $(POWER_OUT)/capture.saif $(POWER_OUT)/capture_power.log
	@mkdir -p $(POWER_SELFTEST)
	sed -E 's/^(   +\(INSTANCE )/\1renamed_/' $< > $(POWER_SELFTEST)/renamed.saif
	$(POWER_ENV) ACTIVITY_FILE=$(POWER_SELFTEST)/renamed.saif $(POWER_STA) > $(POWER_SELFTEST)/renamed_power.log 2>&1
	@if $(call POWER_FIGURES,$(POWER_SELFTEST)/renamed.saif,$(POWER_SELFTEST)/renamed_power.log,$(POWER_SELFTEST)/renamed.txt) \
		> $(POWER_SELFTEST)/renamed.log 2>&1; then \
		echo "power-capture-selftest: the renamed activity passed"; exit 1; fi
	@grep "pins, under" $(POWER_SELFTEST)/renamed.log
	@if $(PYTHON) scripts/power_capture.py --config signoff/ula_slice.toml --run-log $(CAPTURE_SIM)/run.log \
		--window-cycles $$(( $(POWER_WINDOW_CYCLES) + 1000 )) --signoff-run $(POWER_SIGNOFF) --activity $< \
		--power-log $(POWER_OUT)/capture_power.log --out $(POWER_SELFTEST)/longer.txt > $(POWER_SELFTEST)/longer.log 2>&1; then \
		echo "power-capture-selftest: a window shorter than asked passed"; exit 1; fi
	@grep "window is" $(POWER_SELFTEST)/longer.log
	@echo "power-capture-selftest: the renamed activity and the short window failed, as they must"

# BREAKDOWN
# Each level's sign-off power by part and by unit; the top counts every slice
# at the power of the slice's own run.
POWER_TOP_SIGNOFF ?= build/signoff/katla_ula

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py --level ula_slice --config signoff/ula_slice.toml \
		--netlist $(POWER_BUILD)/ula_slice/final.v $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_OUT)/breakdown_slice.txt
	$(PYTHON) scripts/power_breakdown.py --level katla_ula --config signoff/katla_ula.toml \
		--netlist $(POWER_BUILD)/katla_ula/final.v --clock clk pclk --block-run ula_slice=$(POWER_SIGNOFF) \
		$(POWER_TOP_SIGNOFF)/power/instances.tsv > $(POWER_OUT)/breakdown_top.txt
	@cat $(POWER_OUT)/breakdown_slice.txt $(POWER_OUT)/breakdown_top.txt
