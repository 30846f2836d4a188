# Write channel order bench

WRITE_BENCH_DEFAULT_GOAL := $(.DEFAULT_GOAL)

WRITE_BENCH     ?= $(BUILD)/write
WRITE_BENCH_SRC ?= $(WRITE_BENCH)/src
WRITE_BENCH_RUN := +test=write_waits_address

# Patch copies of the part and the derivative with the bench's test patch, mended and as released
WRITE_COPIES := part dual part_released dual_released
write_patches_part          = $(LP_PATCHES) eco/write_rtl.patch eco/write_tb.patch
write_patches_dual          = $(DUAL_PATCHES) eco/dual_write_rtl.patch eco/dual_write_tb.patch
write_patches_part_released = $(LP_PATCHES) eco/write_tb.patch
write_patches_dual_released = $(DUAL_PATCHES) eco/dual_write_tb.patch

.PHONY: $(addprefix write-sources-,$(WRITE_COPIES))
$(addprefix write-sources-,$(WRITE_COPIES)): write-sources-%:
	@$(call dual_sources,write-sources-$*,$(WRITE_BENCH_SRC)/$*,$(write_patches_$*))

# List the new run, after the plusargs of a design if one is named: $(call write_run_list,DESIGN)
write_run_list = { $(if $(1),$(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/$(1).json'))['bench']['plusargs']))";) \
	echo "$(WRITE_BENCH_RUN)"; }

# Run the top bench on a copy, one simulation a run: $(call write_bench_runs,NAME,COPY,WORK,DESIGN,OPTIONS)
write_bench_runs = mkdir -p $(3) && $(call write_run_list,$(4)) > $(3)/runs.txt && \
	$(call dual_bench_list,$(WRITE_BENCH_SRC)/$(2),$(3)/bench.f) && \
	$(PYTHON) tests/dual/bench_runs.py --name $(1) --simulate "$(CHECK_SIMULATE)" --list $(3)/bench.f \
	--runs $(3)/runs.txt --work $(3) $(5)

.PHONY: write-bench write-bench-fails write-bench-all

# Run the new test on both mended copies
write-bench: write-sources-part write-sources-dual
	@status=0; \
	$(call write_bench_runs,write-bench-part,part,$(WRITE_BENCH)/bench/part,,) || status=1; \
	$(call write_bench_runs,write-bench-dual,dual,$(WRITE_BENCH)/bench/dual,,) || status=1; \
	if [ $$status -eq 0 ]; then echo "write-bench: write_waits_address passes on the part and the derivative"; \
	else echo "write-bench: write_waits_address FAILED"; fi; exit $$status

# Expect each released copy to hang in its first frame with one address shown and no W beat, and to fail on
# that alone
WRITE_HANG_REASON := ^BENCH FAIL: frame f32x32 not complete after [0-9]+ cycles \(write addresses shown 1, \
	the first at 0000100000 with AWLEN 15, taken 0, W bursts begun 0, W beats 0, records 0 of 1\)
WRITE_HANG_CHECK = --expect-fail test-write_waits_address --reasons "$(strip $(WRITE_HANG_REASON))"

write-bench-fails: write-sources-part_released write-sources-dual_released
	@status=0; for copy in part_released dual_released; do \
		work=$(WRITE_BENCH)/fails/$$copy; \
		$(call write_bench_runs,write-bench-fails-$$copy,$$copy,$$work,,$(WRITE_HANG_CHECK)) || status=1; \
		grep -h "BENCH FAIL" $$work/*.log | sed 's/^/  /'; \
	done; \
	if [ $$status -eq 0 ]; then echo "write-bench-fails: both released copies hang as they must"; \
	else echo "write-bench-fails: a released copy passed or failed for another reason"; fi; exit $$status

# Run the top bench's whole run list on both mended copies
write-bench-all: write-sources-part write-sources-dual
	@status=0; \
	$(call write_bench_runs,write-bench-all-part,part,$(WRITE_BENCH)/all/part,pyr_top_lp,) || status=1; \
	$(call write_bench_runs,write-bench-all-dual,dual,$(WRITE_BENCH)/all/dual,pyr_top_dual,) || status=1; \
	if [ $$status -eq 0 ]; then echo "write-bench-all: every run passes on both mended copies"; \
	else echo "write-bench-all: runs FAILED on the mended copies"; fi; exit $$status

.DEFAULT_GOAL := $(WRITE_BENCH_DEFAULT_GOAL)
