# LAYOUT
# Each stage reads the previous stage's database and writes its own, with a
# DEF beside it for the open tools and the sign-off command.
LAYOUT_THREADS ?= 8
KIT_LEFS = $(shell cat build/kit/lef.list)
KIT_SLOW_LIBS = $(shell cat build/kit/lib_ss.list)
KIT_TYPICAL_LIBS = $(shell cat build/kit/lib_tt.list)
KIT_FAST_LIBS = $(shell cat build/kit/lib_ff.list)
CELL_GDS = $(foreach tag,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
COMMON_FLOW := flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

SLICE_LAYOUT_ENV = LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" \
	LIB_FILES="$(KIT_SLOW_LIBS) $(SRAM_LIBS)" \
	SDC_FILE=constraints/ula_slice.sdc OUT_DIR=build/ula_slice LAYOUT_THREADS=$(LAYOUT_THREADS)
# Stages from the clock tree on repair hold at the fast corner too.
SLICE_FAST = FAST_LIB_FILES="$(KIT_FAST_LIBS) $(SRAM_LIBS)"
SLICE_UTILIZATION := 0.62
SLICE_DENSITY := 0.72
SLICE_SETTINGS := --text "utilization $(SLICE_UTILIZATION) density $(SLICE_DENSITY)"

TOP_LAYOUT_ENV = LEF_FILES="$(TECH_LEF) $(KIT_LEFS) build/ula_slice/ula_slice.lef" \
	LIB_FILES="$(KIT_SLOW_LIBS) build/ula_slice/ula_slice_slow.lib" \
	SDC_FILE=constraints/katla_ula.sdc OUT_DIR=build/katla_ula LAYOUT_THREADS=$(LAYOUT_THREADS)
TOP_FAST = FAST_LIB_FILES="$(KIT_FAST_LIBS) build/ula_slice/ula_slice_fast.lib"
SLICE_CHANNEL := 10
TOP_DENSITY := 0.60
TOP_SETTINGS := --text "channel $(SLICE_CHANNEL) density $(TOP_DENSITY)"

.PHONY: layout-slice route-slice layout-top route-top check-route views-slice check-floorplan check-floorplan-selftest check-kit-placed early pictures spares-report spares-probe

layout-slice: build/ula_slice/3_place.odb
route-slice: build/ula_slice/final.gds
views-slice: build/ula_slice/ula_slice.lef
layout-top: build/katla_ula/3_place.odb
route-top: build/katla_ula/final.gds

# SLICE
build/ula_slice/2_floorplan.odb: build/ula_slice/floorplan.sha
	$(SLICE_LAYOUT_ENV) NETLIST=build/ula_slice/synth.v CORE_UTILIZATION=$(SLICE_UTILIZATION) \
		$(call layout_step,flow/slice/floorplan.tcl,build/ula_slice/2_floorplan.log)

build/ula_slice/floorplan.sha: build/ula_slice/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SLICE_SETTINGS) build/ula_slice/synth.v constraints/ula_slice.sdc \
		$(COMMON_FLOW) flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/slice/pins.tcl

build/ula_slice/3_place.odb: build/ula_slice/place.sha
	$(SLICE_LAYOUT_ENV) PLACE_DENSITY=$(SLICE_DENSITY) \
		$(call layout_step,flow/slice/place.tcl,build/ula_slice/3_place.log)

build/ula_slice/place.sha: build/ula_slice/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SLICE_SETTINGS) build/ula_slice/2_floorplan.odb flow/slice/place.tcl \
		flow/scan_stitch.tcl flow/clock_gates.tcl flow/spares.tcl

build/ula_slice/4_cts.odb: build/ula_slice/cts.sha
	$(SLICE_LAYOUT_ENV) $(SLICE_FAST) $(call layout_step,flow/slice/cts.tcl,build/ula_slice/4_cts.log)

build/ula_slice/cts.sha: build/ula_slice/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ula_slice/3_place.odb flow/slice/cts.tcl flow/clock_pins.tcl flow/clock_reports.tcl flow/spares.tcl

build/ula_slice/5_1_grt.odb: build/ula_slice/grt.sha
	$(SLICE_LAYOUT_ENV) $(SLICE_FAST) $(call layout_step,flow/slice/groute.tcl,build/ula_slice/5_1_grt.log)

build/ula_slice/grt.sha: build/ula_slice/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ula_slice/4_cts.odb flow/slice/groute.tcl flow/clock_reports.tcl

build/ula_slice/5_route.odb: build/ula_slice/route.sha
	$(SLICE_LAYOUT_ENV) $(SLICE_FAST) $(call layout_step,flow/slice/droute.tcl,build/ula_slice/5_2_route.log)

build/ula_slice/route.sha: build/ula_slice/5_1_grt.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ula_slice/5_1_grt.odb flow/slice/droute.tcl

# The top is built on the routed slice's abstract and slow timing view.
build/ula_slice/ula_slice.lef: build/ula_slice/views.sha
	$(SLICE_LAYOUT_ENV) VIEW_CORNER=slow $(call layout_step,flow/slice/abstract.tcl,build/ula_slice/views_slow.log)
	$(SLICE_LAYOUT_ENV) LIB_FILES="$(KIT_TYPICAL_LIBS) $(SRAM_LIBS)" VIEW_CORNER=typical \
		$(call layout_step,flow/slice/abstract.tcl,build/ula_slice/views_typical.log)
	$(SLICE_LAYOUT_ENV) LIB_FILES="$(KIT_FAST_LIBS) $(SRAM_LIBS)" VIEW_CORNER=fast \
		$(call layout_step,flow/slice/abstract.tcl,build/ula_slice/views_fast.log)

build/ula_slice/views.sha: build/ula_slice/6_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ula_slice/6_eco.odb flow/slice/abstract.tcl constraints/ula_slice.sdc

# ECO
# The last setup and hold misses on the extracted wires are mended on the
# routed database, which then is the level's final layout.
build/ula_slice/6_eco.odb: build/ula_slice/eco.sha
	$(SLICE_LAYOUT_ENV) $(SLICE_FAST) $(ECO_HOOK) TOP_LAYER=M6 $(call layout_step,flow/eco.tcl,build/ula_slice/6_eco.log)

build/ula_slice/eco.sha: build/ula_slice/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ula_slice/5_route.odb flow/eco.tcl flow/clock_reports.tcl tools/hooks/eco.tcl

# FINAL FILES
# The final layout is streamed to GDS with the standard cells' own layouts.
build/ula_slice/final.gds: build/ula_slice/6_eco.odb
	cp build/ula_slice/6_eco.def build/ula_slice/final.def
	cp build/ula_slice/6_eco.v build/ula_slice/final.v
	KLAYOUT_TECH=$(PLATFORM)/KLayout/asap7.lyt LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" \
		DEF_FILE=build/ula_slice/final.def GDS_FILES="$(CELL_GDS)" GDS_FILE=$@ $(KLAYOUT_PYTHON) flow/gds.py

# TOP
build/katla_ula/2_floorplan.odb: build/katla_ula/floorplan.sha
	$(TOP_LAYOUT_ENV) NETLIST=build/katla_ula/synth.v SLICE_CHANNEL=$(SLICE_CHANNEL) \
		$(call layout_step,flow/top/floorplan.tcl,build/katla_ula/2_floorplan.log)

build/katla_ula/floorplan.sha: build/katla_ula/synth.v build/ula_slice/ula_slice.lef FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_SETTINGS) build/katla_ula/synth.v constraints/katla_ula.sdc \
		build/ula_slice/ula_slice.lef build/ula_slice/ula_slice_slow.lib \
		$(COMMON_FLOW) flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl

build/katla_ula/3_place.odb: build/katla_ula/place.sha
	$(TOP_LAYOUT_ENV) PLACE_DENSITY=$(TOP_DENSITY) \
		$(call layout_step,flow/top/place.tcl,build/katla_ula/3_place.log)

build/katla_ula/place.sha: build/katla_ula/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_SETTINGS) build/katla_ula/2_floorplan.odb flow/top/place.tcl \
		flow/scan_stitch.tcl flow/clock_gates.tcl flow/spares.tcl

build/katla_ula/4_cts.odb: build/katla_ula/cts.sha
	$(TOP_LAYOUT_ENV) $(TOP_FAST) $(call layout_step,flow/top/cts.tcl,build/katla_ula/4_cts.log)

build/katla_ula/cts.sha: build/katla_ula/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/katla_ula/3_place.odb flow/top/cts.tcl flow/clock_reports.tcl flow/spares.tcl \
		build/ula_slice/clock_latency_slow.txt

build/katla_ula/5_1_grt.odb: build/katla_ula/grt.sha
	$(TOP_LAYOUT_ENV) $(TOP_FAST) $(call layout_step,flow/top/groute.tcl,build/katla_ula/5_1_grt.log)

build/katla_ula/grt.sha: build/katla_ula/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/katla_ula/4_cts.odb flow/top/groute.tcl

# The slice clock balance times the chip flat at the slow corner.
TOP_FLAT_CLOCK = SLICE_NETLIST=build/ula_slice/final.v SLICE_SPEF=build/ula_slice/final.spef \
	FLAT_LIB_FILES="$(KIT_SLOW_LIBS) $(SRAM_LIBS)"

build/katla_ula/5_route.odb: build/katla_ula/route.sha
	$(TOP_LAYOUT_ENV) $(TOP_FAST) $(TOP_FLAT_CLOCK) $(call layout_step,flow/top/droute.tcl,build/katla_ula/5_2_route.log)

build/katla_ula/route.sha: build/katla_ula/5_1_grt.odb build/ula_slice/final.spef FORCE
	@$(PYTHON) scripts/stamp.py $@ build/katla_ula/5_1_grt.odb flow/top/droute.tcl flow/top/clock_balance.tcl \
		flow/top/flat_clock.tcl build/ula_slice/clock_latency_slow.txt build/ula_slice/final.v build/ula_slice/final.spef

build/katla_ula/6_eco.odb: build/katla_ula/eco.sha
	$(TOP_LAYOUT_ENV) $(TOP_FAST) $(ECO_HOOK) TOP_LAYER=M7 $(call layout_step,flow/eco.tcl,build/katla_ula/6_eco.log)

build/katla_ula/eco.sha: build/katla_ula/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/katla_ula/5_route.odb flow/eco.tcl flow/clock_reports.tcl tools/hooks/eco.tcl

build/katla_ula/final.gds: build/katla_ula/6_eco.odb build/ula_slice/final.gds
	cp build/katla_ula/6_eco.def build/katla_ula/final.def
	cp build/katla_ula/6_eco.v build/katla_ula/final.v
	KLAYOUT_TECH=$(PLATFORM)/KLayout/asap7.lyt LEF_FILES="$(TECH_LEF) $(KIT_LEFS) build/ula_slice/ula_slice.lef" \
		DEF_FILE=build/katla_ula/final.def GDS_FILES="$(CELL_GDS) build/ula_slice/final.gds" GDS_FILE=$@ $(KLAYOUT_PYTHON) flow/gds.py

# CHECKS
# Each check runs under its key in signoff/pending.
SLICE_CHECK_ENV = LEVEL=ula_slice LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)"
TOP_CHECK_ENV = LEVEL=katla_ula LEF_FILES="$(TECH_LEF) $(KIT_LEFS) build/ula_slice/ula_slice.lef"

check-floorplan: build/ula_slice/3_place.odb build/katla_ula/3_place.odb build/ula_slice/final.gds build/katla_ula/final.gds
	$(SLICE_CHECK_ENV) STAGE=floorplan DEF_FILE=build/ula_slice/2_floorplan.def \
		$(PYTHON) scripts/own_check.py floorplan_slice_start -- openroad -exit scripts/check_floorplan.tcl
	$(SLICE_CHECK_ENV) STAGE=placed DEF_FILE=build/ula_slice/3_place.def \
		$(PYTHON) scripts/own_check.py floorplan_slice_placed -- openroad -exit scripts/check_floorplan.tcl
	$(TOP_CHECK_ENV) STAGE=floorplan DEF_FILE=build/katla_ula/2_floorplan.def \
		$(PYTHON) scripts/own_check.py floorplan_top_start -- openroad -exit scripts/check_floorplan.tcl
	$(TOP_CHECK_ENV) STAGE=placed DEF_FILE=build/katla_ula/3_place.def \
		$(PYTHON) scripts/own_check.py floorplan_top_placed -- openroad -exit scripts/check_floorplan.tcl
	$(SLICE_CHECK_ENV) STAGE=final DEF_FILE=build/ula_slice/final.def PLACED_DEF=build/ula_slice/3_place.def \
		$(PYTHON) scripts/own_check.py floorplan_slice_final -- openroad -exit scripts/check_floorplan.tcl
	$(TOP_CHECK_ENV) STAGE=final DEF_FILE=build/katla_ula/final.def PLACED_DEF=build/katla_ula/3_place.def \
		$(PYTHON) scripts/own_check.py floorplan_top_final -- openroad -exit scripts/check_floorplan.tcl

early: build/ula_slice/3_place.odb build/katla_ula/3_place.odb
	signoff run signoff/ula_slice.toml --early build/ula_slice/3_place.def --out build/signoff/ula_slice_early
	signoff run signoff/katla_ula.toml --early build/katla_ula/3_place.def --out build/signoff/katla_ula_early

# The check must refuse a slice floorplan with a bank turned the wrong way,
# one with a supply via at an SRAM pin edge and one with a clock gate off
# scan_en, a top floorplan with a cell beside the keep-out, and a placed
# slice with a spare free to move, a spare flop on a chain and no spares in
# its west.
check-floorplan-selftest: build/ula_slice/2_floorplan.odb build/katla_ula/2_floorplan.odb build/ula_slice/3_place.odb
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" DEF_FILE=build/ula_slice/2_floorplan.def \
		BAD_DEF_FILE=build/ula_slice/turned_bank.def openroad -exit tests/cases/floorplan/turn_bank.tcl > build/ula_slice/turned_bank.log 2>&1
	@if LEVEL=ula_slice STAGE=floorplan DEF_FILE=build/ula_slice/turned_bank.def LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" \
		openroad -exit scripts/check_floorplan.tcl > build/ula_slice/turned_bank_check.log 2>&1; then \
		echo "check-floorplan-selftest: the turned bank passed"; exit 1; fi
	@grep -q "FAIL nine banks" build/ula_slice/turned_bank_check.log
	@echo "check-floorplan-selftest: the turned bank failed, as it must"
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" DEF_FILE=build/ula_slice/2_floorplan.def \
		BAD_DEF_FILE=build/ula_slice/via_at_pin_edge.def openroad -exit tests/cases/floorplan/via_at_pin_edge.tcl > build/ula_slice/via_at_pin_edge.log 2>&1
	@if LEVEL=ula_slice STAGE=floorplan DEF_FILE=build/ula_slice/via_at_pin_edge.def LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" \
		openroad -exit scripts/check_floorplan.tcl > build/ula_slice/via_at_pin_edge_check.log 2>&1; then \
		echo "check-floorplan-selftest: the via at a pin edge passed"; exit 1; fi
	@grep -q "FAIL no M4 to M5 supply via" build/ula_slice/via_at_pin_edge_check.log
	@echo "check-floorplan-selftest: the via at a pin edge failed, as it must"
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" DEF_FILE=build/ula_slice/2_floorplan.def \
		BAD_DEF_FILE=build/ula_slice/gate_off_scan_en.def openroad -exit tests/cases/floorplan/gate_off_scan_en.tcl > build/ula_slice/gate_off_scan_en.log 2>&1
	@if LEVEL=ula_slice STAGE=floorplan DEF_FILE=build/ula_slice/gate_off_scan_en.def LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" \
		openroad -exit scripts/check_floorplan.tcl > build/ula_slice/gate_off_scan_en_check.log 2>&1; then \
		echo "check-floorplan-selftest: the gate off scan_en passed"; exit 1; fi
	@grep -q "FAIL every clock gate's test enable on scan_en" build/ula_slice/gate_off_scan_en_check.log
	@echo "check-floorplan-selftest: the gate off scan_en failed, as it must"
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) build/ula_slice/ula_slice.lef" DEF_FILE=build/katla_ula/2_floorplan.def \
		BAD_DEF_FILE=build/katla_ula/cell_at_keepout.def openroad -exit tests/cases/floorplan/cell_at_keepout.tcl > build/katla_ula/cell_at_keepout.log 2>&1
	@if $(TOP_CHECK_ENV) STAGE=floorplan DEF_FILE=build/katla_ula/cell_at_keepout.def \
		openroad -exit scripts/check_floorplan.tcl > build/katla_ula/cell_at_keepout_check.log 2>&1; then \
		echo "check-floorplan-selftest: the cell beside the keep-out passed"; exit 1; fi
	@grep -q "FAIL no cell in the keep-out or within 27 nm of it" build/katla_ula/cell_at_keepout_check.log
	@echo "check-floorplan-selftest: the cell beside the keep-out failed, as it must"
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" DEF_FILE=build/ula_slice/3_place.def \
		BAD_DEF_FILE=build/ula_slice/spare_faults.def openroad -exit tests/cases/floorplan/spare_faults.tcl > build/ula_slice/spare_faults.log 2>&1
	@if $(SLICE_CHECK_ENV) STAGE=placed DEF_FILE=build/ula_slice/spare_faults.def \
		openroad -exit scripts/check_floorplan.tcl > build/ula_slice/spare_faults_check.log 2>&1; then \
		echo "check-floorplan-selftest: the spare faults passed"; exit 1; fi
	@grep -q "FAIL every spare cell fixed (1 not)" build/ula_slice/spare_faults_check.log
	@grep -q "FAIL every spare input on its group's tie" build/ula_slice/spare_faults_check.log
	@grep -q "FAIL every row cell within 30 um of a spare group" build/ula_slice/spare_faults_check.log
	@echo "check-floorplan-selftest: the spare faults failed, as they must"

# SPARES
# The spares of each level by type and place, with the nearest unused spare
# of a type to a point for each query triple (type x y, in um).
SLICE_SPARE_QUERY ?= nand2 120.0 100.0 sdfh 30.0 150.0
TOP_SPARE_QUERY ?= nand2 400.0 260.0 sdfh 700.0 300.0
spares-report: build/ula_slice/6_eco.odb build/katla_ula/6_eco.odb
	SPARE_DB=build/ula_slice/6_eco.odb SPARE_QUERY="$(SLICE_SPARE_QUERY)" \
		$(call layout_step,flow/spare_query.tcl,build/ula_slice/spares.txt)
	SPARE_DB=build/katla_ula/6_eco.odb SPARE_QUERY="$(TOP_SPARE_QUERY)" \
		$(call layout_step,flow/spare_query.tcl,build/katla_ula/spares.txt)
	@grep -h -E "^spare groups|^nearest" build/ula_slice/spares.txt build/katla_ula/spares.txt

# A trial of the spares, outside CI: flow/spare_probe.tcl makes a
# metal-only change on each level's final database (two spare inverters in
# series at one register's D input) into build/spare_probe/<level>/, and the
# sign-off command's [frozen] check (base_layers) compares it with the final
# layout. The probe's layouts are not the release's and are signed off by
# nothing else.
PROBE_DIR := build/spare_probe
spares-probe: build/ula_slice/final.gds build/katla_ula/final.gds
	@mkdir -p $(PROBE_DIR)/ula_slice $(PROBE_DIR)/katla_ula
	$(SLICE_LAYOUT_ENV) START_ODB=build/ula_slice/6_eco.odb OUT_DIR=$(PROBE_DIR)/ula_slice TOP_LAYER=M6 \
		$(call layout_step,flow/spare_probe.tcl,$(PROBE_DIR)/ula_slice/probe.log)
	KLAYOUT_TECH=$(PLATFORM)/KLayout/asap7.lyt LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" \
		DEF_FILE=$(PROBE_DIR)/ula_slice/final.def GDS_FILES="$(CELL_GDS)" GDS_FILE=$(PROBE_DIR)/ula_slice/final.gds \
		$(KLAYOUT_PYTHON) flow/gds.py
	$(TOP_LAYOUT_ENV) START_ODB=build/katla_ula/6_eco.odb OUT_DIR=$(PROBE_DIR)/katla_ula TOP_LAYER=M7 \
		$(call layout_step,flow/spare_probe.tcl,$(PROBE_DIR)/katla_ula/probe.log)
	KLAYOUT_TECH=$(PLATFORM)/KLayout/asap7.lyt LEF_FILES="$(TECH_LEF) $(KIT_LEFS) build/ula_slice/ula_slice.lef" \
		DEF_FILE=$(PROBE_DIR)/katla_ula/final.def GDS_FILES="$(CELL_GDS) build/ula_slice/final.gds" \
		GDS_FILE=$(PROBE_DIR)/katla_ula/final.gds $(KLAYOUT_PYTHON) flow/gds.py
	@grep -h "^spare probe" $(PROBE_DIR)/ula_slice/probe.log $(PROBE_DIR)/katla_ula/probe.log
	signoff run signoff/probe/ula_slice_spares.toml --only frozen -v --out build/signoff/ula_slice_spare_probe
	signoff run signoff/probe/katla_ula_spares.toml --only frozen -v --out build/signoff/katla_ula_spare_probe

# PICTURES
pictures: build/ula_slice/6_eco.odb build/katla_ula/6_eco.odb
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" DEF_FILE=build/ula_slice/6_eco.def \
		IMAGE_FILE=runs/ula_slice.png IMAGE_WIDTH=520 $(PYTHON) flow/picture.py
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) build/ula_slice/ula_slice.lef" DEF_FILE=build/katla_ula/6_eco.def \
		IMAGE_FILE=runs/katla_ula.png IMAGE_WIDTH=640 $(PYTHON) flow/picture.py

# Off-list cells and the SLVT share in the routed databases.
check-kit-placed: build/ula_slice/6_eco.odb build/katla_ula/6_eco.odb
	$(PYTHON) scripts/own_check.py cells_slice_routed -- $(PYTHON) kit/check_cells.py --approved build/kit/approved_cells.txt build/ula_slice/6_eco.def
	$(PYTHON) scripts/own_check.py cells_top_routed -- $(PYTHON) kit/check_cells.py --approved build/kit/approved_cells.txt build/katla_ula/6_eco.def

# ROUTED LEVELS
# Every macro legal, every supply pin connected, every net routed, no router
# violation left, and no negative slack at SS on the extracted wires.
SLICE_ROUTE_CHECK = LEVEL=ula_slice DEF_FILE=build/ula_slice/6_eco.def DRC_REPORT=build/ula_slice/6_eco_drc.rpt \
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" LIB_FILES="$(KIT_SLOW_LIBS) $(SRAM_LIBS)" SDC_FILE=constraints/ula_slice.sdc
TOP_ROUTE_CHECK = LEVEL=katla_ula DEF_FILE=build/katla_ula/6_eco.def DRC_REPORT=build/katla_ula/6_eco_drc.rpt \
	LEF_FILES="$(TECH_LEF) $(KIT_LEFS) build/ula_slice/ula_slice.lef" LIB_FILES="$(KIT_SLOW_LIBS) build/ula_slice/ula_slice_slow.lib" \
	SDC_FILE=constraints/katla_ula.sdc

check-route: build/ula_slice/6_eco.odb build/katla_ula/6_eco.odb
	$(SLICE_ROUTE_CHECK) CHECK=route $(PYTHON) scripts/own_check.py route_slice -- openroad -exit scripts/check_route.tcl
	$(SLICE_ROUTE_CHECK) CHECK=slack $(PYTHON) scripts/own_check.py slack_slice -- openroad -exit scripts/check_route.tcl
	$(TOP_ROUTE_CHECK) CHECK=route $(PYTHON) scripts/own_check.py route_top -- openroad -exit scripts/check_route.tcl
	$(TOP_ROUTE_CHECK) CHECK=slack $(PYTHON) scripts/own_check.py slack_top -- openroad -exit scripts/check_route.tcl
