# LOCKSTEP
# Release 1.0's RTL and the current RTL run side by side in one four-state
# simulation, under a wrapper that compares their outputs. The runs take
# minutes, so the target stays out of make test. LOCKSTEP_MASKS= compares
# without the listed masks.
LOCKSTEP_BUILD := build/lockstep
RELEASE_COMMIT := 094d209
RELEASE_NAME := 1.0
RELEASE_PREFIX := r10_
CURRENT_PREFIX := now_
LOCKSTEP_THREADS := 4
LOCKSTEP_SIM := $(SIMULATOR) sim --timescale 1ns/1ps --threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS)
LOCKSTEP_TIMEOUT := timeout 900
LOCKSTEP_CELLS := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOCKSTEP_SLICE_SEEDS := 1 2 3
LOCKSTEP_TOP_SEEDS := 1 2
LOCKSTEP_SLICE_CYCLES := 200000
LOCKSTEP_TOP_CYCLES := 300000
LOCKSTEP_MASKS ?= tests/lockstep/masks.toml
LOCKSTEP_SLICE_TESTS = $(shell $(PYTHON) scripts/lockstep.py tests designs/ula_slice.json)
LOCKSTEP_TOP_TESTS = $(shell $(PYTHON) scripts/lockstep.py tests design.json)
LOCKSTEP_RUNS = $(LOCKSTEP_SLICE_TESTS:%=ula_slice_bench_%) $(LOCKSTEP_TOP_TESTS:%=katla_ula_bench_%) \
	$(LOCKSTEP_SLICE_SEEDS:%=ula_slice_random_%) $(LOCKSTEP_TOP_SEEDS:%=katla_ula_random_%)

.PHONY: lockstep lockstep-selftest lockstep-release

# RELEASE TREE
# A clone without the release commit, such as a shallow one, must stop here
# rather than compare nothing.
lockstep-release:
	@git cat-file -e "$(RELEASE_COMMIT)^{commit}" 2>/dev/null || { \
		echo "lockstep: release $(RELEASE_NAME) (commit $(RELEASE_COMMIT)) is not in this clone."; \
		echo "lockstep: a shallow clone must be deepened first (git fetch --unshallow)."; exit 1; }
	rm -rf $(LOCKSTEP_BUILD)/release
	mkdir -p $(LOCKSTEP_BUILD)/release/tree
	git archive -o $(LOCKSTEP_BUILD)/release/tree.tar $(RELEASE_COMMIT) rtl sim design.json designs
	tar -x -f $(LOCKSTEP_BUILD)/release/tree.tar -C $(LOCKSTEP_BUILD)/release/tree

# COPIES AND WRAPPER
# $(1) level, $(2) design JSON, $(3) tree of the current RTL, $(4) folder
define lockstep_sources
$(PYTHON) scripts/lockstep.py copy --tree $(LOCKSTEP_BUILD)/release/tree --top $(1) --design $(2) \
	--models 'sim/*.sv' --prefix $(RELEASE_PREFIX) --out $(4)/$(1)/release
$(PYTHON) scripts/lockstep.py copy --tree $(3) --top $(1) --design $(2) \
	--models 'sim/*.sv' --prefix $(CURRENT_PREFIX) --out $(4)/$(1)/current
$(PYTHON) scripts/lockstep.py wrapper --top $(1) --design $(2) --release $(RELEASE_NAME) \
	--release-file $(4)/$(1)/release/$(RELEASE_PREFIX)$(1).sv --release-prefix $(RELEASE_PREFIX) \
	--current-file $(4)/$(1)/current/$(CURRENT_PREFIX)$(1).sv --current-prefix $(CURRENT_PREFIX) \
	--template tests/lockstep/lockstep_wrapper.sv.in $(if $(LOCKSTEP_MASKS),--masks $(LOCKSTEP_MASKS)) --out $(4)/$(1)/wrapper.sv
endef

# RUNS
# $(1) run, $(2) level, $(3) folder, $(4) bench top and files, $(5) options of the run, $(6) of the verdict.
# A failed run is recorded and the others go on. The summary fails at the end.
define lockstep_run
started=$$(date +%s.%N); \
$(LOCKSTEP_TIMEOUT) $(LOCKSTEP_SIM) $(5) -f $(3)/$(2)/release/files.f -f $(3)/$(2)/current/files.f \
	$(LOCKSTEP_CELLS) $(3)/$(2)/wrapper.sv $(4) > $(3)/runs/$(1).log 2>&1; \
$(PYTHON) scripts/lockstep.py judge $(3)/runs/$(1).log --name $(1) --exit $$? --started $$started $(6)
endef

LOCKSTEP_SLICE_BENCH := --top ula_slice_tb tb/ula_bench_pkg.sv tb/ula_slice_tb.sv
LOCKSTEP_TOP_BENCH := --top katla_ula_tb tb/ula_bench_pkg.sv tb/katla_ula_tb.sv
LOCKSTEP_SLICE_RANDOM := --top random_slice_tb tb/ula_bench_pkg.sv tests/lockstep/random_slice_tb.sv
LOCKSTEP_TOP_RANDOM := --top random_top_tb tb/ula_bench_pkg.sv tests/lockstep/random_top_tb.sv
LOCKSTEP_CURRENT := $(LOCKSTEP_BUILD)/current

lockstep: lockstep-release
	rm -rf $(LOCKSTEP_CURRENT)
	mkdir -p $(LOCKSTEP_CURRENT)/runs
	$(call lockstep_sources,ula_slice,designs/ula_slice.json,.,$(LOCKSTEP_CURRENT))
	$(call lockstep_sources,katla_ula,design.json,.,$(LOCKSTEP_CURRENT))
	@for test in $(LOCKSTEP_SLICE_TESTS); do \
		$(call lockstep_run,ula_slice_bench_$$test,ula_slice,$(LOCKSTEP_CURRENT),$(LOCKSTEP_SLICE_BENCH),--seed 1 +test=$$test,--bench); \
	done
	@for test in $(LOCKSTEP_TOP_TESTS); do \
		$(call lockstep_run,katla_ula_bench_$$test,katla_ula,$(LOCKSTEP_CURRENT),$(LOCKSTEP_TOP_BENCH),--seed 1 +test=$$test,--bench); \
	done
	@for seed in $(LOCKSTEP_SLICE_SEEDS); do \
		$(call lockstep_run,ula_slice_random_$$seed,ula_slice,$(LOCKSTEP_CURRENT),$(LOCKSTEP_SLICE_RANDOM),\
			--seed $$seed +cycles=$(LOCKSTEP_SLICE_CYCLES),--random); \
	done
	@for seed in $(LOCKSTEP_TOP_SEEDS); do \
		$(call lockstep_run,katla_ula_random_$$seed,katla_ula,$(LOCKSTEP_CURRENT),$(LOCKSTEP_TOP_RANDOM),\
			--seed $$seed +cycles=$(LOCKSTEP_TOP_CYCLES),--random); \
	done
	@$(PYTHON) scripts/lockstep.py summary $(LOCKSTEP_CURRENT)/runs $(LOCKSTEP_RUNS) > $(LOCKSTEP_CURRENT)/summary.txt; \
		status=$$?; cat $(LOCKSTEP_CURRENT)/summary.txt; exit $$status

# SELF-TEST
# A copy of the current RTL with bit 0 of the slice report's header mark
# inverted (0xA5 to 0xA4) must fail at both levels, on rpt_data in the slice
# and on res_tdata at the top, in the first test of each bench.
LOCKSTEP_PLANTED := $(LOCKSTEP_BUILD)/planted
LOCKSTEP_PLANTED_SLICE = $(firstword $(LOCKSTEP_SLICE_TESTS))
LOCKSTEP_PLANTED_TOP = $(firstword $(LOCKSTEP_TOP_TESTS))

lockstep-selftest: lockstep-release
	rm -rf $(LOCKSTEP_PLANTED)
	mkdir -p $(LOCKSTEP_PLANTED)/tree $(LOCKSTEP_PLANTED)/runs
	cp -r rtl sim design.json designs $(LOCKSTEP_PLANTED)/tree/
	sed -i "s/HEADER_MARK = 8'hA5;/HEADER_MARK = 8'hA4;/" $(LOCKSTEP_PLANTED)/tree/rtl/slice_report.sv
	@if cmp -s rtl/slice_report.sv $(LOCKSTEP_PLANTED)/tree/rtl/slice_report.sv; then \
		echo "lockstep-selftest: the header mark was not found, so nothing was planted"; exit 1; fi
	$(call lockstep_sources,ula_slice,designs/ula_slice.json,$(LOCKSTEP_PLANTED)/tree,$(LOCKSTEP_PLANTED))
	$(call lockstep_sources,katla_ula,design.json,$(LOCKSTEP_PLANTED)/tree,$(LOCKSTEP_PLANTED))
	@-$(call lockstep_run,ula_slice,ula_slice,$(LOCKSTEP_PLANTED),$(LOCKSTEP_SLICE_BENCH),--seed 1 +test=$(LOCKSTEP_PLANTED_SLICE),--bench)
	@-$(call lockstep_run,katla_ula,katla_ula,$(LOCKSTEP_PLANTED),$(LOCKSTEP_TOP_BENCH),--seed 1 +test=$(LOCKSTEP_PLANTED_TOP),--bench)
	@for level in ula_slice katla_ula; do \
		if head -n 1 $(LOCKSTEP_PLANTED)/runs/$$level.log.verdict | grep -q '^pass'; then \
			echo "lockstep-selftest: $$level passed with the planted header mark"; exit 1; fi; \
	done
	@grep -m 1 "^LOCKSTEP DIFF rpt_data " $(LOCKSTEP_PLANTED)/runs/ula_slice.log
	@grep -m 1 "^LOCKSTEP DIFF res_tdata " $(LOCKSTEP_PLANTED)/runs/katla_ula.log
	@grep -q "LOCKSTEP FAIL" $(LOCKSTEP_PLANTED)/runs/ula_slice.log && grep -q "exited with 1" $(LOCKSTEP_PLANTED)/runs/ula_slice.log.verdict
	@grep -q "LOCKSTEP FAIL" $(LOCKSTEP_PLANTED)/runs/katla_ula.log && grep -q "exited with 1" $(LOCKSTEP_PLANTED)/runs/katla_ula.log.verdict
	@echo "lockstep-selftest: the planted header mark failed at both levels, as it must"
