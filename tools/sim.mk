# SIMULATION
SIM_BUILD := build/sim
SIM_TIMEOUT := timeout 300
SRAM_MODELS := $(wildcard sim/*.sv)

.PHONY: scan-shift scan-shift-selftest reset-sim reset-sim-selftest bench-lanes

# CELL MODELS
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells are
# logically the same, so their models are renamed copies, made without the
# primitive tables that the RVT files already define.
CELL_MODELS := $(PLATFORM)/verilog/stdcell
CELL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
CELL_COPIES := $(foreach tag,L SL,$(CELL_GROUPS:%=$(SIM_BUILD)/cells/asap7sc7p5t_%_$(tag).v))
SHIFT_CELLS := $(CELL_GROUPS:%=$(CELL_MODELS)/asap7sc7p5t_%.v) $(CELL_MODELS)/empty.v $(CELL_COPIES)

$(SIM_BUILD)/cells/%_L.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_BUILD)/cells/%_SL.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# SCAN SHIFT
# The placed netlists run in the simulator's Verilator mode, which builds the
# slice in seconds. Each chain's flop count and inversion come from tracing
# the netlist, and the bench must find them again in the shifted data. The
# bench runs a copy of the netlist with the enable of every clock gate tied
# low, and checks that each gate passes every clock edge with scan_en alone.
SHIFT_BENCH := tests/scan/scan_chain_check.sv tests/scan/clock_gate_check.sv
SHIFT_RUN := +verilator+rand+reset+2 +verilator+seed+7

# $(1) folder, $(2) bench top, $(3) netlist, $(4) bench files
define compile_shift
@mkdir -p $(1)
@printf '%s\n' $(SHIFT_CELLS) $(3) $(4) > $(1)/files.f
$(SIMULATOR) verilate --binary --timing -Wno-fatal --top-module $(2) -Mdir $(1)/obj -o scan_shift \
	+incdir+$(1) -f $(1)/files.f > $(1)/compile.log 2>&1 || (tail -n 30 $(1)/compile.log; exit 1)
endef

# The netlists are copied first, so that the trace and the bench read the
# same one while the layout may be rebuilt.
$(SIM_BUILD)/%/3_place.v: build/%/3_place.odb
	@mkdir -p $(@D)
	cp build/$*/3_place.v $@

# $(1) placed netlist, $(2) folder of the copy and its gate checkers, $(3) more options
define gate_copy
@mkdir -p $(2)
$(PYTHON) tests/scan/clock_gates.py $(1) --netlist-out $(2)/shift.v --include-out $(2)/clock_gates.svh $(3) \
	2> $(2)/clock_gates.log || (cat $(2)/clock_gates.log; exit 1)
@tail -n 1 $(2)/clock_gates.log
endef

$(SIM_BUILD)/%/shift.v $(SIM_BUILD)/%/clock_gates.svh: $(SIM_BUILD)/%/3_place.v tests/scan/clock_gates.py
	$(call gate_copy,$<,$(@D),)

$(SIM_BUILD)/ula_slice/chains.args: $(SIM_BUILD)/ula_slice/3_place.v tests/scan/scan_chains.py
	$(PYTHON) tests/scan/scan_chains.py $< --chains 4 --out $@

$(SIM_BUILD)/ula_slice/obj/scan_shift: $(SIM_BUILD)/ula_slice/shift.v $(SIM_BUILD)/ula_slice/clock_gates.svh \
		$(CELL_COPIES) $(SRAM_MODELS) $(SHIFT_BENCH) tests/scan/scan_shift_slice_tb.sv tools/sim.mk
	$(call compile_shift,$(SIM_BUILD)/ula_slice,scan_shift_slice_tb,$<,\
		$(SRAM_MODELS) $(SHIFT_BENCH) tests/scan/scan_shift_slice_tb.sv)

# At the top each slice is a stub with one flop on each chain, so the slice
# ports of the top's chains are checked as well.
$(SIM_BUILD)/katla_ula/chains.args: $(SIM_BUILD)/katla_ula/3_place.v tests/scan/scan_chains.py
	$(PYTHON) tests/scan/scan_chains.py $< --chains 28 --through ula_slice=1 --out $@

$(SIM_BUILD)/katla_ula/obj/scan_shift: $(SIM_BUILD)/katla_ula/shift.v $(SIM_BUILD)/katla_ula/clock_gates.svh \
		$(CELL_COPIES) $(SHIFT_BENCH) tests/scan/ula_slice_stub.sv tests/scan/scan_shift_top_tb.sv tools/sim.mk
	$(call compile_shift,$(SIM_BUILD)/katla_ula,scan_shift_top_tb,$<,\
		tests/scan/ula_slice_stub.sv $(SHIFT_BENCH) tests/scan/scan_shift_top_tb.sv)

scan-shift: $(SIM_BUILD)/ula_slice/chains.args $(SIM_BUILD)/ula_slice/obj/scan_shift \
		$(SIM_BUILD)/katla_ula/chains.args $(SIM_BUILD)/katla_ula/obj/scan_shift
	$(PYTHON) scripts/own_check.py scan_shift_slice -- $(SIM_TIMEOUT) $(SIM_BUILD)/ula_slice/obj/scan_shift \
		$(SHIFT_RUN) $$(cat $(SIM_BUILD)/ula_slice/chains.args)
	$(PYTHON) scripts/own_check.py scan_shift_top -- $(SIM_TIMEOUT) $(SIM_BUILD)/katla_ula/obj/scan_shift \
		$(SHIFT_RUN) $$(cat $(SIM_BUILD)/katla_ula/chains.args)

# The chain trace must fail on a slice netlist whose first flop in the file
# is renamed as a spare, which puts a spare on a chain. The bench must fail
# on a slice netlist whose first SI pin in the file is tied to 0, and name
# exactly one chain. It must also fail on a copy whose first clock gate in
# the file has SE tied to 0, as if scan_en did not reach it, and name exactly
# that gate.
BROKEN_CHAIN := $(SIM_BUILD)/broken_chain
CUT_GATE := $(SIM_BUILD)/cut_scan_enable
SPARE_ON_CHAIN := $(SIM_BUILD)/spare_on_chain

scan-shift-selftest: $(SIM_BUILD)/ula_slice/3_place.v $(SIM_BUILD)/ula_slice/chains.args $(CELL_COPIES)
	@mkdir -p $(SPARE_ON_CHAIN)
	sed '0,/^\(\s*SDFH[^ ]* \)\\[^ ]*/s//\1spare_on_chain/' $< > $(SPARE_ON_CHAIN)/3_place.v
	@if $(PYTHON) tests/scan/scan_chains.py $(SPARE_ON_CHAIN)/3_place.v --chains 4 --out $(SPARE_ON_CHAIN)/chains.args \
		> $(SPARE_ON_CHAIN)/trace.log 2>&1; then \
		cat $(SPARE_ON_CHAIN)/trace.log; echo "scan-shift-selftest: the spare flop on a chain passed"; exit 1; fi
	@grep "spare flops, 1 on a chain" $(SPARE_ON_CHAIN)/trace.log
	@mkdir -p $(BROKEN_CHAIN)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $(BROKEN_CHAIN)/3_place.v
	$(call gate_copy,$(BROKEN_CHAIN)/3_place.v,$(BROKEN_CHAIN),)
	$(call compile_shift,$(BROKEN_CHAIN),scan_shift_slice_tb,$(BROKEN_CHAIN)/shift.v,\
		$(SRAM_MODELS) $(SHIFT_BENCH) tests/scan/scan_shift_slice_tb.sv)
	@if $(SIM_TIMEOUT) $(BROKEN_CHAIN)/obj/scan_shift $(SHIFT_RUN) $$(cat $(SIM_BUILD)/ula_slice/chains.args) \
		> $(BROKEN_CHAIN)/run.log 2>&1; then \
		cat $(BROKEN_CHAIN)/run.log; echo "scan-shift-selftest: the broken chain passed"; exit 1; fi
	@grep "FAIL scan chain" $(BROKEN_CHAIN)/run.log
	@test $$(grep -c "FAIL scan chain" $(BROKEN_CHAIN)/run.log) -eq 1
	$(call gate_copy,$<,$(CUT_GATE),--cut-scan-enable 0)
	$(call compile_shift,$(CUT_GATE),scan_shift_slice_tb,$(CUT_GATE)/shift.v,\
		$(SRAM_MODELS) $(SHIFT_BENCH) tests/scan/scan_shift_slice_tb.sv)
	@if $(SIM_TIMEOUT) $(CUT_GATE)/obj/scan_shift $(SHIFT_RUN) $$(cat $(SIM_BUILD)/ula_slice/chains.args) \
		> $(CUT_GATE)/run.log 2>&1; then \
		cat $(CUT_GATE)/run.log; echo "scan-shift-selftest: the gate without scan_en passed"; exit 1; fi
	@grep -F "FAIL clock gate $$(sed -n 's/^clock gates: SE of \(.*\) tied low$$/\1/p' $(CUT_GATE)/clock_gates.log):" $(CUT_GATE)/run.log
	@test $$(grep -c "FAIL clock gate" $(CUT_GATE)/run.log) -eq 1
	@echo "scan-shift-selftest: the broken chain and the gate without scan_en failed, as they must"

# LANE COUNTS
# The sign-off bench takes the slice at its default of two lanes. The image
# key test also runs at one and three lanes in the simulator's Verilator
# mode, where its reports must be the same. LANE_OVERRIDE lets the bench's
# LANES parameter reach the slice.
LANES_BUILD := $(SIM_BUILD)/lanes
LANE_COUNTS := 1 3
LANE_BENCH := tb/ula_bench_pkg.sv tb/ula_slice_tb.sv
LANE_CELLS := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
LANE_RUN := +verilator+seed+1 +test=image_keys +period_ns=0.90422

$(LANES_BUILD)/%/obj/bench: $(SLICE_RTL) $(SRAM_MODELS) $(LANE_CELLS) $(LANE_BENCH) tools/sim.mk
	@mkdir -p $(LANES_BUILD)/$*
	$(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module ula_slice_tb \
		+define+LANE_OVERRIDE -GLANES=$* -Mdir $(LANES_BUILD)/$*/obj -o bench \
		$(SLICE_RTL) $(SRAM_MODELS) $(LANE_CELLS) $(LANE_BENCH) > $(LANES_BUILD)/$*/compile.log 2>&1 \
		|| (tail -n 30 $(LANES_BUILD)/$*/compile.log; exit 1)

# The bench reads its datasets from the project's root, and ends with
# BENCH PASS or BENCH FAIL whatever its exit code.
bench-lanes-%: $(LANES_BUILD)/%/obj/bench
	$(SIM_TIMEOUT) $< $(LANE_RUN) > $(LANES_BUILD)/$*/run.log 2>&1 || (tail -n 20 $(LANES_BUILD)/$*/run.log; exit 1)
	@if grep -q "^BENCH PASS" $(LANES_BUILD)/$*/run.log; then grep "analysis took" $(LANES_BUILD)/$*/run.log; else \
		grep -m 11 "^ERROR\|^BENCH FAIL" $(LANES_BUILD)/$*/run.log; \
		echo "bench-lanes: the image key test fails at $* lanes"; exit 1; fi

bench-lanes: $(LANE_COUNTS:%=bench-lanes-%)

.PRECIOUS: $(LANES_BUILD)/%/obj/bench

# RESET
# The RTL runs in four states from X. The top takes every RTL file, slices
# included. The clock gate cells run on the kit's own model, and a checker
# bound into each of them finds an unknown enable or gated clock.
RESET_BUILD := $(SIM_BUILD)/reset
RESET_SIM := $(SIMULATOR) sim --seed 1 --timescale 1ns/1ps
RESET_TOP_RTL = $(shell $(PYTHON) scripts/design_files.py katla_ula --design design.json)
RESET_CELLS := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset/clock_gate_known.sv

reset-sim:
	$(PYTHON) scripts/own_check.py reset_sim_slice -- $(SIM_TIMEOUT) $(RESET_SIM) --top reset_slice_tb \
		$(SLICE_RTL) $(SRAM_MODELS) $(RESET_CELLS) tests/reset/reset_slice_tb.sv
	$(PYTHON) scripts/own_check.py reset_sim_top -- $(SIM_TIMEOUT) $(RESET_SIM) --top reset_top_tb \
		$(RESET_TOP_RTL) $(SRAM_MODELS) $(RESET_CELLS) tests/reset/reset_top_tb.sv

# Each bench must fail on a copy of the RTL that has lost the reset of one
# control register: the slice's job flag and the APB ready. The slice bench
# must also fail on a copy whose correlation SRAM, the only one of its size,
# has the enable of its clock gate left open, and name that gate alone.
GATE_MUTANT := u_corr_store.u_corr.u_clock_gate.u_cell

reset-sim-selftest:
	@mkdir -p $(RESET_BUILD)
	sed "0,/^      armed <= 1'b0;$$/{//d}" rtl/slice_ctrl.sv > $(RESET_BUILD)/slice_ctrl.sv
	@if $(SIM_TIMEOUT) $(RESET_SIM) --top reset_slice_tb $(patsubst rtl/slice_ctrl.sv,$(RESET_BUILD)/slice_ctrl.sv,$(SLICE_RTL)) \
		$(SRAM_MODELS) $(RESET_CELLS) tests/reset/reset_slice_tb.sv > $(RESET_BUILD)/slice_mutant.log 2>&1; then \
		cat $(RESET_BUILD)/slice_mutant.log; echo "reset-sim-selftest: the slice without the job flag's reset passed"; exit 1; fi
	@grep "FAIL ctl_armed unknown" $(RESET_BUILD)/slice_mutant.log
	sed "0,/^            pready <= 1'b0;$$/{//d}" rtl/apb_regs.sv > $(RESET_BUILD)/apb_regs.sv
	@if $(SIM_TIMEOUT) $(RESET_SIM) --top reset_top_tb $(patsubst rtl/apb_regs.sv,$(RESET_BUILD)/apb_regs.sv,$(RESET_TOP_RTL)) \
		$(SRAM_MODELS) $(RESET_CELLS) tests/reset/reset_top_tb.sv > $(RESET_BUILD)/top_mutant.log 2>&1; then \
		cat $(RESET_BUILD)/top_mutant.log; echo "reset-sim-selftest: the top without the APB ready's reset passed"; exit 1; fi
	@grep "FAIL apb_pready unknown" $(RESET_BUILD)/top_mutant.log
	sed 's/\.enable *(ce)/.enable      ()/' rtl/sram_256x64.sv > $(RESET_BUILD)/sram_256x64.sv
	@if cmp -s rtl/sram_256x64.sv $(RESET_BUILD)/sram_256x64.sv; then \
		echo "reset-sim-selftest: no clock gate enable was opened"; exit 1; fi
	@if $(SIM_TIMEOUT) $(RESET_SIM) --top reset_slice_tb $(patsubst rtl/sram_256x64.sv,$(RESET_BUILD)/sram_256x64.sv,$(SLICE_RTL)) \
		$(SRAM_MODELS) $(RESET_CELLS) tests/reset/reset_slice_tb.sv > $(RESET_BUILD)/gate_mutant.log 2>&1; then \
		cat $(RESET_BUILD)/gate_mutant.log; echo "reset-sim-selftest: the slice with an open gate enable passed"; exit 1; fi
	@grep "FAIL clock gate .*\.$(GATE_MUTANT)\.ENA unknown" $(RESET_BUILD)/gate_mutant.log
	@test $$(grep -c "FAIL clock gate .*\.ENA unknown" $(RESET_BUILD)/gate_mutant.log) -eq 1
	@echo "reset-sim-selftest: all three copies failed, as they must"

# CAPTURE ACTIVITY
# The routed slice of POWER_BUILD captures at the carriers' bin rate
# (tests/power/capture_rate_tb.sv), with a SAIF of the window.
POWER_BUILD ?= build
POWER_OUT ?= build/power
CAPTURE_SIM := $(POWER_OUT)/capture_sim
CAPTURE_BENCH := tb/ula_bench_pkg.sv tests/power/capture_rate_tb.sv
CAPTURE_RUN := +verilator+rand+reset+2 +verilator+seed+7
CAPTURE_TIMEOUT := timeout 1800

# The routed netlist also holds fill, decap and tap cells, whose empty models
# the kit gives for RVT only.
CAPTURE_CELLS := $(SHIFT_CELLS) $(foreach tag,L SL,$(SIM_BUILD)/cells/empty_$(tag).v)

$(CAPTURE_SIM)/obj/capture_rate: $(POWER_BUILD)/ula_slice/final.v $(CAPTURE_CELLS) $(SRAM_MODELS) $(CAPTURE_BENCH) tools/sim.mk
	@mkdir -p $(CAPTURE_SIM)
	@printf '%s\n' $(CAPTURE_CELLS) $< $(SRAM_MODELS) $(CAPTURE_BENCH) > $(CAPTURE_SIM)/files.f
	$(SIMULATOR) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -j 4 \
		--top-module capture_rate_tb -Mdir $(CAPTURE_SIM)/obj -o capture_rate \
		-f $(CAPTURE_SIM)/files.f > $(CAPTURE_SIM)/compile.log 2>&1 || (tail -n 30 $(CAPTURE_SIM)/compile.log; exit 1)

# The run's SAIF starts at time 0 and holds every scope, so it is cut to the
# window and the testbench (tools/saif_window.py).
$(CAPTURE_SIM)/whole.saif: $(CAPTURE_SIM)/obj/capture_rate
	$(CAPTURE_TIMEOUT) $< $(CAPTURE_RUN) +window_cycles=$(POWER_WINDOW_CYCLES) +activity=$@ \
		> $(CAPTURE_SIM)/run.log 2>&1 || (tail -n 20 $(CAPTURE_SIM)/run.log; rm -f $@; exit 1)
	@grep -q "CAPTURE PASS" $(CAPTURE_SIM)/run.log || (rm -f $@; exit 1)

$(POWER_OUT)/capture.saif: $(CAPTURE_SIM)/whole.saif
	$(PYTHON) tools/saif_window.py --top capture_rate_tb --log $(CAPTURE_SIM)/run.log --out $@ $<
