PYTHON ?= python3
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
SYNTH_THREADS := 8
SYNTH_EFFORT := high

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/lockstep.mk
-include flow/layout.mk
-include scripts/checks.mk
-include scripts/power.mk
-include flow/views.mk

.PHONY: kit synth-slice synth-top check-kit check-kit-selftest model-test bench bench-slice bench-top test signoff FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

# The test command: the model, the checks' own self-tests, the benches with
# their coverage and mutants, the slice bench at one and three lanes, the flow
# at full size through detailed routing and its ECO at both levels, and the
# checks of its results.
test: model-test kit check-kit-selftest check-floorplan-selftest bench bench-lanes \
	check-kit check-kit-placed check-floorplan early check-route \
	equiv equiv-selftest scan-shift scan-shift-selftest reset-sim reset-sim-selftest \
	sram-ports sram-ports-selftest formal formal-selftest

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# CELL LIST
KIT_SOURCES := $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach threshold,LVT RVT SLVT, \
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(threshold)_*.lib*))) \
	$(foreach tag,L R SL,$(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_*.lef))

kit: build/kit/approved_cells.txt

build/kit/approved_cells.txt: build/kit/inputs.sha
	$(PYTHON) kit/approved_cells.py --platform $(PLATFORM) --out build/kit

build/kit/inputs.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ kit/approved_cells.py $(KIT_SOURCES)

check-kit: build/ula_slice/synth.v build/katla_ula/synth.v
	$(PYTHON) scripts/own_check.py cells_slice_synth -- $(PYTHON) kit/check_cells.py --approved build/kit/approved_cells.txt build/ula_slice/synth.v
	$(PYTHON) scripts/own_check.py cells_top_synth -- $(PYTHON) kit/check_cells.py --approved build/kit/approved_cells.txt build/katla_ula/synth.v

# The check must fail on a netlist with a four-input NAND and an SLVT flop,
# and on one with an SLVT clock gate, whose RVT and LVT gates must pass.
check-kit-selftest: build/kit/approved_cells.txt
	@if $(PYTHON) kit/check_cells.py --approved $< tests/cases/kit/off_list.v > build/kit/selftest.log; then \
		cat build/kit/selftest.log; echo "check-kit-selftest: the off-list netlist passed"; exit 1; fi
	@grep -q NAND4xp75_ASAP7_75t_R build/kit/selftest.log
	@grep -q DFFHQNx1_ASAP7_75t_SL build/kit/selftest.log
	@echo "check-kit-selftest: the off-list netlist failed, as it must"
	@if $(PYTHON) kit/check_cells.py --approved $< tests/cases/kit/clock_gates.v > build/kit/selftest_gates.log; then \
		cat build/kit/selftest_gates.log; echo "check-kit-selftest: the SLVT clock gate passed"; exit 1; fi
	@grep -q "ICGx1_ASAP7_75t_SL " build/kit/selftest_gates.log
	@if ! grep -q "off the list     1$$" build/kit/selftest_gates.log; then \
		cat build/kit/selftest_gates.log; echo "check-kit-selftest: an RVT or LVT clock gate was refused"; exit 1; fi
	@echo "check-kit-selftest: the SLVT clock gate failed and the RVT and LVT gates passed, as they must"

# SYNTHESIS
SRAMS := fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_64x256
SRAM_LIBS := $(SRAMS:%=$(PLATFORM)/lib/NLDM/%.lib)
SRAM_LEFS := $(SRAMS:%=$(PLATFORM)/lef/%.lef)
SLICE_RTL := $(shell $(PYTHON) scripts/design_files.py ula_slice --design designs/ula_slice.json)
TOP_RTL := $(shell $(PYTHON) scripts/design_files.py katla_ula --design design.json --stop ula_slice)
SLICE_VIEWS := build/ula_slice/ula_slice_slow.lib build/ula_slice/ula_slice.lef
SYNTH_SETTINGS := --text "$(SYNTHESIS_VERSION)" --text "threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT)" tools/synth.tcl build/kit/inputs.sha

synth-slice: build/ula_slice/synth.v
	@cat build/ula_slice/synth_figures.txt

synth-top: build/katla_ula/synth.v
	@cat build/katla_ula/synth_figures.txt

build/ula_slice/synth.v: build/ula_slice/synth.sha
	@printf '%s\n' $(SLICE_RTL) > build/ula_slice/rtl.f
	$(call synthesize,ula_slice,$(SRAM_LIBS),$(SRAM_LEFS),)

build/ula_slice/synth.sha: build/kit/approved_cells.txt FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_SETTINGS) constraints/ula_slice.sdc $(SLICE_RTL) $(SRAM_LIBS) $(SRAM_LEFS)

# The slice is hardened: the top reads the placed slice's abstract and slow view.
build/katla_ula/synth.v: build/katla_ula/synth.sha
	@printf '%s\n' $(TOP_RTL) > build/katla_ula/rtl.f
	$(call synthesize,katla_ula,$(filter %.lib,$(SLICE_VIEWS)),$(filter %.lef,$(SLICE_VIEWS)),ula_slice)

build/katla_ula/synth.sha: build/kit/approved_cells.txt build/ula_slice/ula_slice.lef FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_SETTINGS) constraints/katla_ula.sdc $(TOP_RTL) $(SLICE_VIEWS)

# SIGN-OFF
# The benches need no layout, so under make -j they run beside the flow.
# Their thread counts leave the layout stages their eight.
bench: bench-slice bench-top

bench-slice:
	signoff run signoff/ula_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ula_slice_bench

bench-top:
	signoff run signoff/katla_ula.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/katla_ula_bench

# Whole sign-off: both levels to GDS, the project's own checks, the hand-off
# views, then the sign-off command on the slice and on the top, which needs
# the slice's run. SIGNOFF_FLAGS=--record adds the runs to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: build/katla_ula/final.gds check-kit check-kit-placed check-floorplan check-route \
	flat-timing scan-shift reset-sim equiv views views-check sram-ports
	signoff run signoff/ula_slice.toml -j 4 $(SIGNOFF_FLAGS)
	signoff run signoff/katla_ula.toml -j 4 $(SIGNOFF_FLAGS)

FORCE:
