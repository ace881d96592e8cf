# HAND-OFF VIEWS
# Both levels' views go to build/views/<level>/, from the routed databases.
# The slice's abstract and timing views are those the top is built on.
SLICE_VIEWS_DIR := build/views/ula_slice
TOP_VIEWS_DIR := build/views/katla_ula
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
LIB_slow = $(KIT_SLOW_LIBS)
LIB_typical = $(KIT_TYPICAL_LIBS)
LIB_fast = $(KIT_FAST_LIBS)

SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS_DIR)/ula_slice, .gds .lef .v _pg.v .spef \
	$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS_DIR)/katla_ula, .gds .lef .v _pg.v .spef \
	$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))

.PHONY: views views-check views-check-selftest port-timing

views: $(SLICE_VIEW_FILES) $(TOP_VIEW_FILES)
	@ls -l $(SLICE_VIEWS_DIR) $(TOP_VIEWS_DIR)

# SLICE
$(SLICE_VIEWS_DIR)/ula_slice.gds: build/ula_slice/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS_DIR)/ula_slice.v: build/ula_slice/final.gds
	@mkdir -p $(@D)
	cp build/ula_slice/final.v $@

$(SLICE_VIEWS_DIR)/ula_slice.lef: build/ula_slice/ula_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS_DIR)/ula_slice_%.lib: build/ula_slice/ula_slice.lef
	@mkdir -p $(@D)
	cp build/ula_slice/ula_slice_$*.lib $@

# The kit has one set of extraction rules, so the slow session's SPEF is
# handed off for every corner.
$(SLICE_VIEWS_DIR)/ula_slice.spef: build/ula_slice/ula_slice.lef
	@mkdir -p $(@D)
	cp build/ula_slice/views_slow.spef $@

$(SLICE_VIEWS_DIR)/ula_slice_pg.v: build/ula_slice/6_eco.odb flow/views/netlist.tcl
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) LEVEL=ula_slice VIEW_DIR=$(@D) \
		$(call layout_step,flow/views/netlist.tcl,build/ula_slice/views_netlist.log)

$(SLICE_VIEWS_DIR)/ula_slice_%.sdc: build/ula_slice/ula_slice.lef flow/views/mode.tcl constraints/ula_slice.sdc
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) LEVEL=ula_slice VIEW_DIR=$(@D) VIEW_MODE=$* SPEF_FILE=build/ula_slice/views_slow.spef \
		$(call layout_step,flow/views/mode.tcl,build/ula_slice/views_$*.log)

# TOP
# The top's timing views are written from a copy of its SDC without the
# driving cells, one corner a session, on the slice's view of that corner.
build/katla_ula/views.sdc: constraints/katla_ula.sdc scripts/view_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/view_sdc.py --drop set_driving_cell -- $< $@

$(TOP_VIEWS_DIR)/katla_ula_%.lib: build/katla_ula/6_eco.odb build/katla_ula/views.sdc flow/views/top.tcl build/ula_slice/ula_slice.lef
	@mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) LIB_FILES="$(LIB_$*) build/ula_slice/ula_slice_$*.lib" SDC_FILE=build/katla_ula/views.sdc \
		VIEW_CORNER=$* VIEW_DIR=$(@D) $(call layout_step,flow/views/top.tcl,build/katla_ula/views_$*.log)

# The abstract is closed on every layer in use. The supply pins are then cut
# down to the M9 straps, and the keep-out is opened on the layers that the
# layout leaves free over it.
$(TOP_VIEWS_DIR)/katla_ula.lef: $(TOP_VIEWS_DIR)/katla_ula_slow.lib scripts/top_abstract.py build/katla_ula/final.gds
	$(KLAYOUT_PYTHON) scripts/top_abstract.py --tech-lef $(TECH_LEF) --def build/katla_ula/final.def \
		--gds build/katla_ula/final.gds --supply-layer M9 build/katla_ula/abstract_closed.lef $@

$(TOP_VIEWS_DIR)/katla_ula.spef: $(TOP_VIEWS_DIR)/katla_ula_slow.lib
	cp build/katla_ula/views_slow.spef $@

$(TOP_VIEWS_DIR)/katla_ula.gds: build/katla_ula/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS_DIR)/katla_ula.v: build/katla_ula/final.gds
	@mkdir -p $(@D)
	cp build/katla_ula/final.v $@

$(TOP_VIEWS_DIR)/katla_ula_pg.v: build/katla_ula/6_eco.odb flow/views/netlist.tcl
	@mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) LEVEL=katla_ula VIEW_DIR=$(@D) \
		$(call layout_step,flow/views/netlist.tcl,build/katla_ula/views_netlist.log)

$(TOP_VIEWS_DIR)/katla_ula_%.sdc: $(TOP_VIEWS_DIR)/katla_ula_slow.lib flow/views/mode.tcl constraints/katla_ula.sdc
	$(TOP_LAYOUT_ENV) LEVEL=katla_ula VIEW_DIR=$(@D) VIEW_MODE=$* SPEF_FILE=build/katla_ula/views_slow.spef \
		$(call layout_step,flow/views/mode.tcl,build/katla_ula/views_$*.log)

# READ-BACK
# The abstracts and timing views go into a fresh database beside the routed
# DEF, and the GDS through the merge's reader. Scan enable is held by case
# analysis in the views' mode, and the ignored tag bits, APB protection and
# byte address bits are unread, so these have no arcs. The resets' hold
# check is cut, and so is the scan inputs' setup in mode func.
SLICE_VIEW_CHECK = CELL=ula_slice TECH_LEF=$(TECH_LEF) LEF_FILES="$(KIT_LEFS) $(SRAM_LEFS)" \
	DEF_FILE=build/ula_slice/final.def VIEW_LIBS="$(VIEW_CORNERS:%=$(SLICE_VIEWS_DIR)/ula_slice_%.lib)" \
	NO_ARCS="scan_en bin_tag[13] bin_tag[14] bin_tag[15]" HOLD_ONLY="scan_in*"
TOP_VIEW_CHECK = CELL=katla_ula TECH_LEF=$(TECH_LEF) LEF_FILES="$(KIT_LEFS) $(SLICE_VIEWS_DIR)/ula_slice.lef" \
	DEF_FILE=build/katla_ula/final.def VIEW_LIBS="$(VIEW_CORNERS:%=$(TOP_VIEWS_DIR)/katla_ula_%.lib)" KEEPOUT=1 \
	NO_ARCS="scan_en apb_pprot* apb_paddr[0] apb_paddr[1]" SETUP_ONLY="rst_n presetn" HOLD_ONLY="scan_in*"

# The netlists, SPEFs and mode SDCs are read back and timed at the slow corner.
NETLIST_CHECK = openroad -threads $(LAYOUT_THREADS) -no_splash -exit scripts/check_netlist_views.tcl
SLICE_NETLIST_CHECK = CELL=ula_slice TECH_LEF=$(TECH_LEF) LEF_FILES="$(KIT_LEFS) $(SRAM_LEFS)" \
	LIB_FILES="$(KIT_SLOW_LIBS) $(SRAM_LIBS)" NETLIST=$(SLICE_VIEWS_DIR)/ula_slice.v SPEF_FILE=$(SLICE_VIEWS_DIR)/ula_slice.spef
TOP_NETLIST_CHECK = CELL=katla_ula TECH_LEF=$(TECH_LEF) LEF_FILES="$(KIT_LEFS) $(SLICE_VIEWS_DIR)/ula_slice.lef" \
	LIB_FILES="$(KIT_SLOW_LIBS) $(SLICE_VIEWS_DIR)/ula_slice_slow.lib" NETLIST=$(TOP_VIEWS_DIR)/katla_ula.v \
	SPEF_FILE=$(TOP_VIEWS_DIR)/katla_ula.spef

views-check: $(SLICE_VIEW_FILES) $(TOP_VIEW_FILES)
	$(SLICE_VIEW_CHECK) VIEW_LEF=$(SLICE_VIEWS_DIR)/ula_slice.lef $(PYTHON) scripts/own_check.py views_slice -- openroad -no_splash -exit scripts/check_views.tcl
	$(TOP_VIEW_CHECK) VIEW_LEF=$(TOP_VIEWS_DIR)/katla_ula.lef $(PYTHON) scripts/own_check.py views_top -- openroad -no_splash -exit scripts/check_views.tcl
	$(KLAYOUT_PYTHON) scripts/check_gds.py --cell ula_slice --def build/ula_slice/final.def --black-box 'fakeram*' \
		$(SLICE_VIEWS_DIR)/ula_slice.gds
	$(PYTHON) scripts/own_check.py gds_top -- $(KLAYOUT_PYTHON) scripts/check_gds.py --cell katla_ula \
		--def build/katla_ula/final.def --black-box 'fakeram*' $(TOP_VIEWS_DIR)/katla_ula.gds
	$(foreach mode,$(VIEW_MODES),$(SLICE_NETLIST_CHECK) SDC_FILE=$(SLICE_VIEWS_DIR)/ula_slice_$(mode).sdc $(NETLIST_CHECK) \
		> build/ula_slice/views_check_$(mode).log 2>&1 || (tail -n 20 build/ula_slice/views_check_$(mode).log; exit 1); \
		grep "^netlist view" build/ula_slice/views_check_$(mode).log;)
	$(foreach mode,$(VIEW_MODES),$(TOP_NETLIST_CHECK) SDC_FILE=$(TOP_VIEWS_DIR)/katla_ula_$(mode).sdc $(NETLIST_CHECK) \
		> build/katla_ula/views_check_$(mode).log 2>&1 || (tail -n 20 build/katla_ula/views_check_$(mode).log; exit 1); \
		grep "^netlist view" build/katla_ula/views_check_$(mode).log;)

# The read-back must refuse a top abstract without res_tuser and with clk
# moved by a micrometre, a top timing view whose scan_in[0] has a setup arc
# in place of its hold arc, a top GDS with M3 in the keep-out, and a top
# SPEF cut short after its first net.
views-check-selftest: $(TOP_VIEW_FILES)
	$(PYTHON) tests/cases/views/spoil_abstract.py $(TOP_VIEWS_DIR)/katla_ula.lef build/katla_ula/spoiled.lef
	@if $(TOP_VIEW_CHECK) VIEW_LEF=build/katla_ula/spoiled.lef VIEW_LIBS=$(TOP_VIEWS_DIR)/katla_ula_slow.lib \
		openroad -no_splash -exit scripts/check_views.tcl > build/katla_ula/spoiled_check.log 2>&1; then \
		echo "views-check-selftest: the spoiled abstract passed"; exit 1; fi
	@grep -q "FAIL pin res_tuser is in the layout, not in the abstract" build/katla_ula/spoiled_check.log
	@grep -q "FAIL pin clk: abstract" build/katla_ula/spoiled_check.log
	@echo "views-check-selftest: the spoiled abstract failed, as it must"
	$(PYTHON) tests/cases/views/spoil_lib.py $(TOP_VIEWS_DIR)/katla_ula_slow.lib build/katla_ula/spoiled_slow.lib
	@if $(TOP_VIEW_CHECK) VIEW_LEF=$(TOP_VIEWS_DIR)/katla_ula.lef VIEW_LIBS=build/katla_ula/spoiled_slow.lib \
		openroad -no_splash -exit scripts/check_views.tcl > build/katla_ula/spoiled_lib.log 2>&1; then \
		echo "views-check-selftest: the spoiled timing view passed"; exit 1; fi
	@grep -q "FAIL build/katla_ula/spoiled_slow.lib: input scan_in\[0\] has no hold arc (setup)" build/katla_ula/spoiled_lib.log
	@echo "views-check-selftest: the spoiled timing view failed, as it must"
	$(KLAYOUT_PYTHON) tests/cases/views/spoil_gds.py $(TOP_VIEWS_DIR)/katla_ula.gds build/katla_ula/spoiled.gds 317.39 291.06
	@if $(KLAYOUT_PYTHON) scripts/check_gds.py --cell katla_ula --def build/katla_ula/final.def --black-box 'fakeram*' \
		build/katla_ula/spoiled.gds > build/katla_ula/spoiled_gds.log 2>&1; then \
		echo "views-check-selftest: the spoiled GDS passed"; exit 1; fi
	@grep -q "FAIL M3: 1 shapes inside the keep-out" build/katla_ula/spoiled_gds.log
	@echo "views-check-selftest: the spoiled GDS failed, as it must"
	awk '{ print } /^\*END/ { exit }' $(TOP_VIEWS_DIR)/katla_ula.spef > build/katla_ula/spoiled.spef
	@if $(TOP_NETLIST_CHECK) SPEF_FILE=build/katla_ula/spoiled.spef SDC_FILE=$(TOP_VIEWS_DIR)/katla_ula_func.sdc \
		$(NETLIST_CHECK) > build/katla_ula/spoiled_spef.log 2>&1; then \
		echo "views-check-selftest: the SPEF cut short passed"; exit 1; fi
	@grep -q "FAIL parasitics" build/katla_ula/spoiled_spef.log
	@echo "views-check-selftest: the SPEF cut short failed, as it must"

# PORT TIMING
# The top's Liberty view against the routed top under sign-off conditions
# (drivers, loads, derates), at the slow and fast corners, from the clock
# pin with zero port delays.
PORT_SDC := build/katla_ula/ports.sdc
PORT_TIMING = TECH_LEF=$(TECH_LEF) LEF_FILES="$(KIT_LEFS) $(SLICE_VIEWS_DIR)/ula_slice.lef" \
	DEF_FILE=build/katla_ula/final.def SPEF_FILE=$(TOP_VIEWS_DIR)/katla_ula.spef SDC_FILE=$(PORT_SDC)

port-timing: $(TOP_VIEWS_DIR)/port_timing_slow.txt $(TOP_VIEWS_DIR)/port_timing_fast.txt

$(PORT_SDC): constraints/katla_ula.sdc scripts/view_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/view_sdc.py --drop set_input_delay set_output_delay -- $< $@

build/katla_ula/view_wrapper.v: $(TOP_VIEWS_DIR)/katla_ula.v scripts/port_wrapper.py
	$(PYTHON) scripts/port_wrapper.py $< $@

$(TOP_VIEWS_DIR)/port_timing_%.txt: $(TOP_VIEW_FILES) $(PORT_SDC) build/katla_ula/view_wrapper.v scripts/port_timing.tcl scripts/compare_ports.py
	$(PORT_TIMING) SIDE=layout LIB_FILES="$(LIB_$*) $(SLICE_VIEWS_DIR)/ula_slice_$*.lib" REPORT_FILE=build/katla_ula/ports_layout_$*.tsv \
		openroad -no_splash -exit scripts/port_timing.tcl > build/katla_ula/ports_layout_$*.log 2>&1 || (tail -n 20 build/katla_ula/ports_layout_$*.log; exit 1)
	$(PORT_TIMING) SIDE=view LIB_FILES="$(LIB_$*) $(TOP_VIEWS_DIR)/katla_ula_$*.lib" WRAPPER=build/katla_ula/view_wrapper.v VIEW_LEF=$(TOP_VIEWS_DIR)/katla_ula.lef \
		REPORT_FILE=build/katla_ula/ports_view_$*.tsv \
		openroad -no_splash -exit scripts/port_timing.tcl > build/katla_ula/ports_view_$*.log 2>&1 || (tail -n 20 build/katla_ula/ports_view_$*.log; exit 1)
	$(PYTHON) scripts/compare_ports.py --title "katla_ula port timing, $* corner, mode func" --period clk=904.22 --period pclk=10000 \
		--setup-uncertainty 27 --hold-uncertainty 8 build/katla_ula/ports_layout_$*.tsv build/katla_ula/ports_view_$*.tsv $@

# SRAMS AND PORTS
# The SRAMs have typical timing only. No path may join a slice port to an
# SRAM pin, so that no arc of the slice's views, nor of the top's views built
# on them, takes an SRAM's timing. The self-test joins one input and one
# output port to an SRAM and must see both refused.
.PHONY: sram-ports sram-ports-selftest
SRAM_PORTS = LEF_FILES="$(TECH_LEF) $(KIT_LEFS) $(SRAM_LEFS)" LIB_FILES="$(KIT_SLOW_LIBS) $(SRAM_LIBS)" \
	SDC_FILE=constraints/ula_slice.sdc

sram-ports: build/ula_slice/6_eco.odb scripts/check_sram_ports.tcl
	$(SRAM_PORTS) DEF_FILE=build/ula_slice/6_eco.def $(PYTHON) scripts/own_check.py sram_ports -- \
		openroad -no_splash -exit scripts/check_sram_ports.tcl > build/ula_slice/sram_ports.log 2>&1 \
		|| (tail -n 20 build/ula_slice/sram_ports.log; exit 1)
	@grep "^PASS\|^FAIL\|^check_sram_ports\|^CHECK" build/ula_slice/sram_ports.log

sram-ports-selftest: build/ula_slice/6_eco.odb scripts/check_sram_ports.tcl tests/cases/views/sram_to_port.tcl
	$(SRAM_PORTS) DEF_FILE=build/ula_slice/6_eco.def BAD_DEF_FILE=build/ula_slice/sram_to_port.def \
		openroad -no_splash -exit tests/cases/views/sram_to_port.tcl > build/ula_slice/sram_to_port.log 2>&1
	@if $(SRAM_PORTS) DEF_FILE=build/ula_slice/sram_to_port.def openroad -no_splash -exit scripts/check_sram_ports.tcl \
		> build/ula_slice/sram_to_port_check.log 2>&1; then \
		echo "sram-ports-selftest: the slice with ports joined to an SRAM passed"; exit 1; fi
	@grep -q "FAIL no path from [0-9]* inputs to an SRAM pin: 1 found" build/ula_slice/sram_to_port_check.log
	@grep -q "FAIL no path from an SRAM pin to [0-9]* outputs: 1 found" build/ula_slice/sram_to_port_check.log
	@echo "sram-ports-selftest: the slice with ports joined to an SRAM failed, as it must"

# TABLES
# The pin table of the integration notes is generated from the routed top and
# committed; the unit tables come from the synthesized netlists.
.PHONY: pin-table unit-cells

pin-table: build/katla_ula/final.gds scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --title "katla_ula signal pins" build/katla_ula/final.def doc/katla_ula_pins.rst

unit-cells: build/ula_slice/synth.v build/katla_ula/synth.v scripts/unit_cells.py
	$(PYTHON) scripts/unit_cells.py --level ula_slice build/ula_slice/synth.v --lib $(KIT_SLOW_LIBS) $(SRAM_LIBS) \
		| tee build/ula_slice/unit_cells.txt
	$(PYTHON) scripts/unit_cells.py --level katla_ula build/katla_ula/synth.v --lib $(KIT_SLOW_LIBS) build/ula_slice/ula_slice_slow.lib \
		| tee build/katla_ula/unit_cells.txt
