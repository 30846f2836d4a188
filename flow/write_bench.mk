# Write channel order bench

WRITE_BENCH_DEFAULT_GOAL := $(.DEFAULT_GOAL)

WRITE_BENCH     ?= $(BUILD)/write
WRITE_BENCH_SRC ?= $(WRITE_BENCH)/src
WRITE_BENCH_RUN := +test=write_waits_address

# Patch copies of the part and the derivative with the bench's test patch, mended and as released, of the
# grade's top with the mend, and of the mended part with each mutant that the test must catch
WRITE_MUTANTS := data_before_address fifth_burst three_bursts
WRITE_COPIES  := part dual part_released dual_released grade $(WRITE_MUTANTS)
write_patches_part          = $(LP_PATCHES) eco/write_rtl.patch eco/write_tb.patch
write_patches_dual          = $(DUAL_PATCHES) eco/dual_write_rtl.patch eco/dual_write_tb.patch
write_patches_part_released = $(LP_PATCHES) eco/write_tb.patch
write_patches_dual_released = $(DUAL_PATCHES) eco/dual_write_tb.patch
write_patches_grade         = $(METAL_PATCHES) eco/grade_tb.patch eco/grade_write_rtl.patch eco/write_tb.patch
write_patches_data_before_address = $(write_patches_part) tests/write/data_before_address.patch
write_patches_fifth_burst         = $(write_patches_part) tests/write/fifth_burst.patch
write_patches_three_bursts        = $(write_patches_part) tests/write/three_bursts.patch

.PHONY: $(addprefix write-sources-,$(WRITE_COPIES))
$(addprefix write-sources-,$(WRITE_COPIES)): write-sources-%:
	@$(call dual_sources,write-sources-$*,$(WRITE_BENCH_SRC)/$*,$(write_patches_$*))

# List the plusargs of a design's bench: $(call write_design_runs,DESIGN)
write_design_runs = $(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/$(1).json'))['bench']['plusargs']))"

# Run the top bench on a copy, one simulation a run, from the runs that a command lists; the work folder is
# cleared first, so that no log of an earlier run is read: $(call write_bench_runs,NAME,COPY,WORK,RUNS,OPTIONS)
write_bench_runs = rm -rf $(3) && mkdir -p $(3) && $(4) > $(3)/runs.txt && \
	$(call dual_bench_list,$(WRITE_BENCH_SRC)/$(2),$(3)/bench.f) && \
	$(PYTHON) tests/dual/bench_runs.py --name $(1) --simulate "$(CHECK_SIMULATE)" --list $(3)/bench.f \
	--runs $(3)/runs.txt --work $(3) $(5)

.PHONY: write-bench write-bench-fails write-bench-all write-bench-grade

# Run the new test on both mended copies
write-bench: write-sources-part write-sources-dual
	@status=0; \
	$(call write_bench_runs,write-bench-part,part,$(WRITE_BENCH)/bench/part,echo "$(WRITE_BENCH_RUN)",) || status=1; \
	$(call write_bench_runs,write-bench-dual,dual,$(WRITE_BENCH)/bench/dual,echo "$(WRITE_BENCH_RUN)",) || status=1; \
	if [ $$status -eq 0 ]; then echo "write-bench: write_waits_address passes on the part and the derivative"; \
	else echo "write-bench: write_waits_address FAILED"; fi; exit $$status

# Expect each released copy to hang in its first frame with one address shown and no W beat, and to fail on
# that alone
WRITE_HANG_REASON := ^BENCH FAIL: frame f32x32 not complete after [0-9]+ cycles \(write addresses shown 1, \
	the first at 0000100000 with AWLEN 15, taken 0, W bursts begun 0, W beats 0, records 0 of 1\)
WRITE_HANG_CHECK = --expect-fail test-write_waits_address --reasons "$(strip $(WRITE_HANG_REASON))"

# Expect each mutant to be caught by its own line, and to fail on the lines of its list alone
write_caught_data_before_address := ^BENCH FAIL: memory: WVALID of write burst 2 of the frame before its AWVALID \(write addresses shown 1\)
write_reasons_data_before_address := "^BENCH FAIL: memory: WVALID of write burst [0-9]+ of the frame before its AWVALID" \
	"^BENCH FAIL: [0-9]+ failures \("
write_caught_fifth_burst := ^BENCH FAIL: memory: 5 write bursts between AWVALID and their response
write_reasons_fifth_burst := "^BENCH FAIL: memory: 5 write bursts (between AWVALID and their response|outstanding) \(" \
	"^BENCH FAIL: frame f64x64: 5 write bursts open with B shut, above the bound of 4 \("
write_caught_three_bursts := ^BENCH FAIL: frame f64x64: 3 write bursts open after 5000 cycles, 4 awaited
write_reasons_three_bursts := "^BENCH FAIL: frame f64x64: 3 write bursts open after 5000 cycles, 4 awaited \("

# Run the test on one mutant: $(call write_mutant_run,MUTANT)
write_mutant_run = work=$(WRITE_BENCH)/fails/$(1); \
	$(call write_bench_runs,write-bench-fails-$(1),$(1),$$work,echo "$(WRITE_BENCH_RUN)",--expect-fail test-write_waits_address --reasons $(write_reasons_$(1))) || status=1; \
	grep -h "BENCH FAIL" $$work/*.log | sed 's/^/  /'; \
	if ! grep -q -E "$(write_caught_$(1))" $$work/test-write_waits_address.log; then \
		echo "write-bench-fails: mutant $(1) not caught by its line"; status=1; fi;

write-bench-fails: write-sources-part_released write-sources-dual_released $(addprefix write-sources-,$(WRITE_MUTANTS))
	@status=0; for copy in part_released dual_released; do \
		work=$(WRITE_BENCH)/fails/$$copy; \
		$(call write_bench_runs,write-bench-fails-$$copy,$$copy,$$work,echo "$(WRITE_BENCH_RUN)",$(WRITE_HANG_CHECK)) || status=1; \
		grep -h "BENCH FAIL" $$work/*.log | sed 's/^/  /'; \
	done; \
	$(foreach mutant,$(WRITE_MUTANTS),$(call write_mutant_run,$(mutant))) \
	if [ $$status -eq 0 ]; then echo "write-bench-fails: both released copies hang and every mutant is caught, as they must"; \
	else echo "write-bench-fails: a released copy or a mutant passed or failed for another reason"; fi; exit $$status

# Run the top bench's whole run list on both mended copies; run full holds the new test
write-bench-all: write-sources-part write-sources-dual
	@status=0; \
	$(call write_bench_runs,write-bench-all-part,part,$(WRITE_BENCH)/all/part,$(call write_design_runs,pyr_top_lp),) || status=1; \
	$(call write_bench_runs,write-bench-all-dual,dual,$(WRITE_BENCH)/all/dual,$(call write_design_runs,pyr_top_dual),) || status=1; \
	if [ $$status -eq 0 ]; then echo "write-bench-all: every run passes on both mended copies"; \
	else echo "write-bench-all: runs FAILED on the mended copies"; fi; exit $$status

# Run the new test on the grade's top with the mend at the grade's clk period, which its sign-off adds to every
# run, and run full at that period and at the part's
WRITE_GRADE_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('designs/pyr_top_1150_wr.json'))['clocks'][0]['period_ns'])")
WRITE_GRADE_RUNS = printf '%s\n' "$(WRITE_BENCH_RUN) +period_ns=$(WRITE_GRADE_PERIOD)" \
	"+test=full +period_ns=$(WRITE_GRADE_PERIOD)" "+test=full"

write-bench-grade: write-sources-grade
	@[ -n "$(WRITE_GRADE_PERIOD)" ] || { echo "write-bench-grade: no clk period in the grade's design"; exit 1; }
	@if $(call write_bench_runs,write-bench-grade,grade,$(WRITE_BENCH)/grade,$(WRITE_GRADE_RUNS),); then \
		echo "write-bench-grade: write_waits_address and full pass on the grade's top at $(WRITE_GRADE_PERIOD) ns"; \
	else echo "write-bench-grade: runs FAILED on the grade's top"; exit 1; fi

.DEFAULT_GOAL := $(WRITE_BENCH_DEFAULT_GOAL)
