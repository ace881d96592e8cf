# EQUIVALENCE
# The last netlist of the flow, build/<level>/$(EQUIV_STAGE).v, comes with the database of that stage.
EQUIV_STAGE := 6_eco

.PHONY: equiv equiv-selftest

# LEVELS
# Macros are compared at their pins: the SRAMs in the slice, and the hardened slice at the top.
EQUIV_MACROS_ula_slice = $(SRAM_LIBS)
EQUIV_MACROS_katla_ula = $(filter %.lib,$(SLICE_VIEWS))
EQUIV_BOXES_katla_ula := ula_slice
EQUIV_KEYS_ula_slice := "clock: [clk]"

# The top holds the APB bridge's crossing. With two clocks the pulse guard wants the registers paired one
# to one, and the kit's scan flops give only QN, so a register may hold its partner's complement. The copy
# of the netlist loses the spare cells, which have no partner, and has its scan inputs tied low: scan_en is
# held low, and the guard counts a synchronizer's first stage feeding the next flop's scan input as a reader
# that the RTL lacks. Crossings themselves are left to the sign-off command's clock-domain check.
EQUIV_KEYS_katla_ula := "clock: [clk, pclk]" "registers: paired" "polarity: either" "controls: plain"
EQUIV_PAIRED_katla_ula := yes

# The reference keeps the RTL's clock gate cells, so it reads the library that holds them.
EQUIV_GATE_LIB = $(shell grep -m 1 _SEQ_RVT_ build/kit/lib_ss.list)

# INPUTS AND JOB
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S := 600

# $(1) level, $(2) folder under build/equiv
# The scan chains exist only in the netlist, so scan_out is taken off the reference and off the copy
# of the netlist, and scan_en is held low.
define equiv_inputs
rm -rf build/equiv/$(2) && mkdir -p build/equiv/$(2)/in
$(call reference,$(1),$(EQUIV_GATE_LIB) $(EQUIV_MACROS_$(1)),$(EQUIV_BOXES_$(1)),scan_out,build/equiv/$(2)/in/ref.v)
cp -r build/$(1)/stages build/equiv/$(2)/in/stages
sed -z -e 's/,\n *scan_out\([,)]\)/\1/' -e 's/\n output \(\[[0-9]*:0\] \)\?scan_out;/\n wire \1scan_out;/' \
	build/$(1)/$(EQUIV_STAGE).v > build/equiv/$(2)/in/net.v
grep -q '^ wire .*scan_out;' build/equiv/$(2)/in/net.v
$(if $(EQUIV_PAIRED_$(1)),mv build/equiv/$(2)/in/net.v build/equiv/$(2)/net_scan.v
$(PYTHON) scripts/equiv_netlist.py build/equiv/$(2)/net_scan.v --out build/equiv/$(2)/in/net.v)
printf '%s\n' \
	"input_paths:" \
	"  - [in/ref.v, in/ref.v.boxes]" \
	"  - [in/net.v, in/ref.v.boxes]" \
	"verilog_design1_top: $(1)" \
	"verilog_design2_top: $(1)" \
	"liberty_files: [$$(realpath $$(cat build/kit/lib_ss.list) $(EQUIV_MACROS_$(1)) | paste -sd ,)]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	$(EQUIV_KEYS_$(1)) \
	"constants: {scan_en: 0}" \
	"hints: [in/stages]" \
	"budget_wall_s: $(EQUIV_BUDGET_S)" \
	"threads: $(EQUIV_THREADS)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > build/equiv/$(2)/job.yaml
endef

# The checker refuses a path through a symbolic link, and build/ can be one, so it runs in the
# resolved folder with its inputs one folder below.
define equiv_run
env -C "$$(realpath build/equiv/$(1))" $(EQUIVALENCE) --config job.yaml
endef

# CHECKS
equiv: build/ula_slice/$(EQUIV_STAGE).odb build/katla_ula/$(EQUIV_STAGE).odb
	$(call equiv_inputs,ula_slice,ula_slice)
	$(PYTHON) scripts/own_check.py equiv_slice -- $(call equiv_run,ula_slice)
	$(call equiv_inputs,katla_ula,katla_ula)
	$(PYTHON) scripts/own_check.py equiv_top -- $(call equiv_run,katla_ula)

# The check must find the top netlist with its first AND2x2_ASAP7_75t_R turned into an OR gate, and
# say so with exit 1. The top is used because such a change in the slice ran for nine minutes and
# ended with no answer (exit 2). It must also find the slice netlist whose allocation map gate has
# ENA tied to 1, at the clock pin of the SRAM behind it. A register group's gate tied open gave no
# answer within the budget (exit 2), so an SRAM's gate is taken.
equiv-selftest: build/katla_ula/$(EQUIV_STAGE).odb build/ula_slice/$(EQUIV_STAGE).odb
	$(call equiv_inputs,katla_ula,selftest)
	mv build/equiv/selftest/in/net.v build/equiv/selftest/unchanged.v
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' build/equiv/selftest/unchanged.v > build/equiv/selftest/in/net.v
	@if cmp -s build/equiv/selftest/unchanged.v build/equiv/selftest/in/net.v; then \
		echo "equiv-selftest: no gate was changed"; exit 1; fi
	@$(call equiv_run,selftest) > build/equiv/selftest/check.log 2>&1; status=$$?; tail -n 1 build/equiv/selftest/check.log; \
		if [ $$status -ne 1 ]; then echo "equiv-selftest: the changed netlist ended with exit $$status"; exit 1; fi
	$(call equiv_inputs,ula_slice,gate_selftest)
	mv build/equiv/gate_selftest/in/net.v build/equiv/gate_selftest/unchanged.v
	sed -z "s/\(u_alloc\.u_map\.u_clock_gate\.u_cell [^;]*\.ENA(\)[^)]*)/\11'b1)/" build/equiv/gate_selftest/unchanged.v \
		> build/equiv/gate_selftest/in/net.v
	@if cmp -s build/equiv/gate_selftest/unchanged.v build/equiv/gate_selftest/in/net.v; then \
		echo "equiv-selftest: no clock gate enable was changed"; exit 1; fi
	@$(call equiv_run,gate_selftest) > build/equiv/gate_selftest/check.log 2>&1; status=$$?; tail -n 1 build/equiv/gate_selftest/check.log; \
		if [ $$status -ne 1 ]; then echo "equiv-selftest: the open clock gate ended with exit $$status"; exit 1; fi
	@grep "Found difference for PO: .*u_macro\.clk" build/equiv/gate_selftest/check.log
	@echo "equiv-selftest: the changed gate and the open clock gate were found, as they must be"
