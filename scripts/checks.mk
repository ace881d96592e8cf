# PARASITICS
# Each level is extracted from its final DEF, so that the SPEF matches the
# final netlist whichever stage wrote them.
build/ula_slice/final.spef: build/ula_slice/final.gds flow/extract.tcl
	$(SLICE_LAYOUT_ENV) $(call layout_step,flow/extract.tcl,build/ula_slice/extract.log)

build/katla_ula/final.spef: build/katla_ula/final.gds flow/extract.tcl
	$(TOP_LAYOUT_ENV) $(call layout_step,flow/extract.tcl,build/katla_ula/extract.log)

# FLAT TIMING
# Both levels' routed netlists and parasitics, timed as one design at each
# corner against the top's constraints. A corner takes ten to thirteen minutes
# and 11 GB, so the two can run side by side with make -j2 FLAT_THREADS=2.
FLAT_THREADS ?= 4
FLAT_INPUTS := build/ula_slice/final.gds build/katla_ula/final.gds build/ula_slice/final.spef build/katla_ula/final.spef
FLAT_ENV = SLICE_NETLIST=build/ula_slice/final.v TOP_NETLIST=build/katla_ula/final.v \
	SLICE_SPEF=build/ula_slice/final.spef SDC_FILE=constraints/katla_ula.sdc
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-ss flat-timing-ff flat-timing-selftest

flat-timing: flat-timing-ss flat-timing-ff

# The port budgets belong to the top, so the flat run takes them from the
# reference register that the top's constraints choose with the slices as
# their timing views (doc/constraints.rst, Flat timing).
TOP_REFERENCE = TOP_NETLIST=build/katla_ula/final.v TOP_SPEF=build/katla_ula/final.spef SDC_FILE=constraints/katla_ula.sdc \
	sta -no_init -no_splash -exit scripts/top_reference.tcl

build/flat/ss_reference.txt: $(FLAT_INPUTS)
	@mkdir -p build/flat
	CORNER=ss LIB_FILES="$(KIT_SLOW_LIBS) $(SRAM_LIBS) build/ula_slice/ula_slice_slow.lib" REFERENCE_FILE=$@ $(TOP_REFERENCE)

build/flat/ff_reference.txt: $(FLAT_INPUTS)
	@mkdir -p build/flat
	CORNER=ff LIB_FILES="$(KIT_FAST_LIBS) $(SRAM_LIBS) build/ula_slice/ula_slice_fast.lib" REFERENCE_FILE=$@ $(TOP_REFERENCE)

flat-timing-ss: $(FLAT_INPUTS) build/flat/ss_reference.txt
	$(FLAT_ENV) TOP_SPEF=build/katla_ula/final.spef CORNER=ss LIB_FILES="$(KIT_SLOW_LIBS) $(SRAM_LIBS)" \
		REFERENCE_FILE=build/flat/ss_reference.txt \
		REPORT_FILE=build/flat/ss_paths.rpt $(PYTHON) scripts/own_check.py flat_timing_ss -- $(FLAT_STA)

flat-timing-ff: $(FLAT_INPUTS) build/flat/ff_reference.txt
	$(FLAT_ENV) TOP_SPEF=build/katla_ula/final.spef CORNER=ff LIB_FILES="$(KIT_FAST_LIBS) $(SRAM_LIBS)" \
		REFERENCE_FILE=build/flat/ff_reference.txt \
		REPORT_FILE=build/flat/ff_paths.rpt $(PYTHON) scripts/own_check.py flat_timing_ff -- $(FLAT_STA)

# The check must fail on a top SPEF cut short after its first net.
flat-timing-selftest: $(FLAT_INPUTS) build/flat/ss_reference.txt
	awk '{ print } /^\*END/ { exit }' build/katla_ula/final.spef > build/flat/top_cut_short.spef
	@if $(FLAT_ENV) TOP_SPEF=build/flat/top_cut_short.spef CORNER=ss LIB_FILES="$(KIT_SLOW_LIBS) $(SRAM_LIBS)" \
		REFERENCE_FILE=build/flat/ss_reference.txt REPORT_FILE=build/flat/selftest_paths.rpt $(FLAT_STA) > build/flat/selftest.log 2>&1; then \
		echo "flat-timing-selftest: the top SPEF cut short passed"; exit 1; fi
	@grep -q "pins on loaded nets have no parasitics" build/flat/selftest.log
	@echo "flat-timing-selftest: the top SPEF cut short failed, as it must"
