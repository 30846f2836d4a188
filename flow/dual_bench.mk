# Release 1.6: the two-engine derivative's bench, its frame cases, and the part's bench on its RTL

DUAL_BENCH_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Sources of the derivative, and a second copy that keeps the part's bench
DUAL_SRC            ?= $(BUILD)/dual/src
DUAL_PATCHES        ?= $(LP_PATCHES) eco/dual_rtl.patch eco/dual_tb.patch
DUAL_LOCKED_SRC     ?= $(BUILD)/dual/src_part_bench
DUAL_LOCKED_PATCHES ?= $(filter-out eco/dual_tb.patch,$(DUAL_PATCHES))
DUAL_BENCH_WORK     ?= $(BUILD)/dual/bench
# the part's own sources, for the failing copy of the locked-bench check
DUAL_PART_SRC       ?= $(DUAL_BENCH_WORK)/part_src
DUAL_CASES          ?= tests/dual/cases

dual_sources = $(STAGE) --name $(1) --stamp $(2)/.stamp --outputs $(2)/tb/pyr_top_tb.sv \
	--inputs flow/eco/sources.py $(3) $(LP_FROZEN) -- $(PYTHON) flow/eco/sources.py --out $(2) $(3)

.PHONY: dual-locked-sources dual-part-sources
dual-locked-sources:
	@$(call dual_sources,dual-locked-sources,$(DUAL_LOCKED_SRC),$(DUAL_LOCKED_PATCHES))

dual-part-sources:
	@$(call dual_sources,dual-part-sources,$(DUAL_PART_SRC),$(LP_PATCHES))

# Frame cases regenerated from the model must match the committed ones byte for byte
.PHONY: dual-cases
dual-cases:
	@rm -rf $(DUAL_BENCH_WORK)/cases
	@$(PYTHON) tests/dual/gen_cases.py $(DUAL_BENCH_WORK)/cases
	@if diff -r $(DUAL_CASES) $(DUAL_BENCH_WORK)/cases > $(DUAL_BENCH_WORK)/cases.diff; then \
		echo "dual-cases: the $$(ls $(DUAL_CASES) | wc -l) files of $(DUAL_CASES) match the model"; \
	else head -5 $(DUAL_BENCH_WORK)/cases.diff; echo "dual-cases: $(DUAL_CASES) differs from the model's cases"; exit 1; fi

# File list of the top bench on a copy of the sources: $(call dual_bench_list,SOURCES,LIST)
# The bench sets no time unit, so the list opens with a file that sets it. The RTL is every file of the
# copy, since the derivative's patch may add modules.
DUAL_BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/pyr_top.json'))['bench']['files']))")
dual_bench_list = mkdir -p $(dir $(2)) && printf '`timescale 1ns/1ps\n' > $(2:.f=_unit.sv) && \
	{ printf '%s\n' $(2:.f=_unit.sv) $(1)/tb/cells/*.sv $(1)/tb/macros/*.sv; find $(1)/rtl -name '*.sv' | sort; \
	printf '%s\n' $(addprefix $(1)/,$(DUAL_BENCH_FILES)); } > $(2)

# Runs of a bench, each separately, from the plusarg list of a design: $(call dual_bench_runs,NAME,SOURCES,WORK,DESIGN,OPTIONS)
dual_bench_runs = $(call dual_bench_list,$(2),$(3)/bench.f) && \
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/$(4).json'))['bench']['plusargs']))" > $(3)/runs.txt && \
	$(PYTHON) tests/dual/bench_runs.py --name $(1) --simulate "$(CHECK_SIMULATE)" --list $(3)/bench.f \
	--runs $(3)/runs.txt --work $(3) $(5)

# The part's bench on the derivative's RTL: exactly the runs that time tiles over four engines or read ID
# fail, and only on those checks and on offset 0x2C, which the derivative maps to ENGINES
DUAL_LOCKED_FAILS   ?= test-workload test-latency test-apb_reset test-registers
DUAL_LOCKED_REASONS ?= "tile_cycles [0-9]+ above" "50595203" "ID revision 03, expected 02" "unmapped 02c" \
	"BENCH FAIL: [0-9]+ failures"
DUAL_LOCKED_CHECK = --expect-fail $(DUAL_LOCKED_FAILS) --reasons $(DUAL_LOCKED_REASONS)

.PHONY: dual-bench dual-bench-locked dual-bench-locked-fails
dual-bench: dual-sources
	@$(call dual_bench_runs,dual-bench,$(DUAL_SRC),$(DUAL_BENCH_WORK)/dual,pyr_top_dual,)

dual-bench-locked: dual-locked-sources
	@$(call dual_bench_runs,dual-bench-locked,$(DUAL_LOCKED_SRC),$(DUAL_BENCH_WORK)/locked,pyr_top_lp,$(DUAL_LOCKED_CHECK))

# The same check on the part's own four-engine RTL, where every run passes, must fail
dual-bench-locked-fails: dual-part-sources
	@log=$(DUAL_BENCH_WORK)/part/check.log; mkdir -p $(DUAL_BENCH_WORK)/part; \
	if $(call dual_bench_runs,dual-bench-locked,$(DUAL_PART_SRC),$(DUAL_BENCH_WORK)/part,pyr_top_lp,$(DUAL_LOCKED_CHECK)) \
		> $$log 2>&1; then \
		tail -3 $$log; echo "dual-bench-locked-fails: the check passed on the part's own RTL"; exit 1; \
	elif grep -q "failing runs .* differ from the expected" $$log; then \
		grep -e "  pass  " -e "  FAIL  " -e "differ from" $$log; \
		echo "dual-bench-locked-fails: the check failed on the part's own RTL as it must"; \
	else tail -5 $$log; echo "dual-bench-locked-fails: the check failed for another reason"; exit 1; fi

# A 3840 x 2160 frame, generated into the build folder since its files take 125 MB, at the workload's latency
DUAL_UHD = $(DUAL_BENCH_WORK)/uhd
.PHONY: dual-bench-uhd
dual-bench-uhd: dual-sources
	@$(STAGE) --name dual-uhd-case --stamp $(DUAL_UHD)/cases/.stamp --outputs $(DUAL_UHD)/cases/cases.txt \
		--inputs tests/dual/gen_cases.py model/pyr_model.py -- $(PYTHON) tests/dual/gen_cases.py --uhd $(DUAL_UHD)/cases
	@echo "+test=frame +frame=f3840x2160 +dual_cases=$(DUAL_UHD)/cases/" > $(DUAL_UHD)/runs.txt
	@$(call dual_bench_list,$(DUAL_SRC),$(DUAL_UHD)/bench.f) && \
	$(PYTHON) tests/dual/bench_runs.py --name dual-bench-uhd --simulate "$(CHECK_SIMULATE)" --list $(DUAL_UHD)/bench.f \
		--runs $(DUAL_UHD)/runs.txt --work $(DUAL_UHD) --timeout 1200
	@grep -e "^frame f3840x2160" -e "^irq_done after" -e "^engine [0-9]" $(DUAL_UHD)/test-frame_frame-f3840x2160.log

.DEFAULT_GOAL := $(DUAL_BENCH_DEFAULT_GOAL)
