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

# FORMAL
# Landing registers of the sums queue, proved at one to three lanes for both
# sets, with the covers that show the flush pattern reaches them. sby exits
# non-zero on anything but a proof or a full cover, a time-out included.
FORMAL_TASKS := own_1 own_2 own_3 image_1 image_2 image_3
FORMAL_RUNS := $(FORMAL_TASKS) $(FORMAL_TASKS:%=cover_%)
FORMAL_SBY = cd tests/formal && sby -f -d ../../build/formal/$(1) sums_queue.sby $(1) > ../../build/formal/$(1).log 2>&1

.PHONY: formal formal-selftest $(FORMAL_RUNS:%=formal-%)

formal: $(FORMAL_RUNS:%=formal-%)

$(FORMAL_RUNS:%=formal-%): formal-%:
	@mkdir -p build/formal
	$(PYTHON) scripts/own_check.py formal_$* -- sh -c '$(call FORMAL_SBY,$*) || { tail -n 15 ../../build/formal/$*.log; exit 1; }'

# The claim must fail with a trace when a lane may flush in three cycles in a
# row (two lanes), and when a lane may send two image flushes in consecutive
# frames (three lanes, without the supporting invariants, which break first).
formal-selftest:
	@mkdir -p build/formal
	@for task in three_in_a_row pairs_back_to_back; do \
		if (cd tests/formal && sby -f -d ../../build/formal/$$task sums_queue.sby $$task > ../../build/formal/$$task.log 2>&1); then \
			echo "formal-selftest: $$task passed"; exit 1; fi; \
		if ! grep -q "DONE (FAIL, rc=2)" build/formal/$$task.log \
			|| ! grep -q "failed assertion .*landing_overwrite" build/formal/$$task.log \
			|| ! ls build/formal/$$task/engine_0/trace*.vcd > /dev/null 2>&1; then \
			tail -n 15 build/formal/$$task.log; echo "formal-selftest: $$task did not fail on an overwrite"; exit 1; fi; \
		grep -o "failed assertion .*landing_overwrite.* step [0-9]*" build/formal/$$task.log | sed "s/^/formal-selftest: $$task /"; \
	done
	@echo "formal-selftest: both weakened patterns overwrite a landing register, as they must"
