# TOOLS
SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)

# SYNTHESIS
# $(1) level, $(2) macro Liberty, $(3) macro LEF, $(4) black boxes
define synthesize
$(SYNTHESIS) tools/synth.tcl top=$(1) out=build/$(1) files=build/$(1)/rtl.f sdc=constraints/$(1).sdc \
	kit=build/kit tech_lef=$(TECH_LEF) macro_libs="$(2)" macro_lefs="$(3)" blackbox="$(4)" \
	threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) > build/$(1)/synth.log 2>&1 || (tail -n 30 build/$(1)/synth.log; exit 1)
endef

# $(1) level, $(2) macro Liberty, $(3) black boxes, $(4) outputs left out, $(5) reference file
define reference
$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(4)) \
	--findings $(basename $(5))_findings.txt -o $(5) -f build/$(1)/rtl.f > $(basename $(5)).log 2>&1 || (tail -n 30 $(basename $(5)).log; exit 1)
endef

# PLACE AND ROUTE
# $(1) layout script, $(2) log; the step's settings come in the environment
define layout_step
$(PLACE_ROUTE) -exit -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 || (tail -n 30 $(2); exit 1)
endef

# HOOKS
# Settings of the router's own, sourced by the layout stages that name them.
ECO_HOOK := ECO_HOOK=tools/hooks/eco.tcl
