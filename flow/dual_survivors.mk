# Top mutant survivors of the derivative

DUAL_SURVIVORS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

DUAL_SRC ?= $(BUILD)/dual/src
DUAL_SURVIVOR_WORK = $(BUILD)/dual_survivors
DUAL_SURVIVOR_MUTANTS ?= tests/mutants

# Survivor 5 holds the reset term of beat 3's clock gate in engine 0's line assembler at 0. The register then keeps
# its old word through reset. A line is written only after both of its beats have arrived, so the staging RAM never
# takes the stale word, and the difference shows at the gated register's own ports.
dual_survivor_bench_5   = pyr_gated_register_tb
dual_survivor_files_5   = rtl/common/pyr_clock_gate.sv rtl/top/pyr_gated_register.sv
dual_survivor_mutated_5 = rtl/top/pyr_gated_register.sv
dual_survivor_result_5  = ^reset
dual_survivor_miss_5    = stored .* after reset, expected 0

# Survivor 16 drops requester 0 from the masked term of macro 1's staging arbiter. With two requesters that term
# matters only while every requester is eligible, which is the first arbitration after reset. The write reader
# requests a macro only after its line writer has closed a chunk there, so in the staging the line writer always
# wins that arbitration alone.
dual_survivor_bench_16   = pyr_arbiter_tb
dual_survivor_files_16   = rtl/top/pyr_arbiter.sv
dual_survivor_mutated_16 = rtl/top/pyr_arbiter.sv
dual_survivor_result_16  = ^arbiter:
dual_survivor_miss_16    = cycle 0 after reset: request 11, grant 10, expected 01

# Survivor 26 holds bit 0 of engine 1's drain counter at 0, which halves every drain between passes. In the engine
# bench's workload and cases runs the records keep their data and arrive early, which that bench fails as timing,
# while the top bench passed with the mutant in the sign-off's draw.
dual_survivor_bench_26   = pyr_level_drain_tb
dual_survivor_files_26   = rtl/engine/pyr_level_control.sv
dual_survivor_mutated_26 = rtl/engine/pyr_level_control.sv
dual_survivor_result_26  = ^drain:
dual_survivor_miss_26    = next pass outputs .* cycles after its last read, expected

DUAL_SURVIVORS      := 5 16 26
DUAL_SURVIVOR_PASS  := $(addprefix dual-survivor-,$(DUAL_SURVIVORS))
DUAL_SURVIVOR_FAILS := $(addsuffix -fails,$(DUAL_SURVIVOR_PASS))

# List a survivor's bench on a source folder: $(call dual_survivor_list,SURVIVOR,SOURCES,LIST)
dual_survivor_list = mkdir -p $(dir $(3)) && printf '`timescale 1ns/1ps\n' > $(3:.f=_unit.sv) && \
	printf '%s\n' $(3:.f=_unit.sv) $(DUAL_SRC)/tb/cells/*.sv $(addprefix $(2)/,$(dual_survivor_files_$(1))) \
	tests/dual/$(dual_survivor_bench_$(1)).sv > $(3)

.PHONY: dual-survivors dual-survivors-fails $(DUAL_SURVIVOR_PASS) $(DUAL_SURVIVOR_FAILS)
dual-survivors dual-survivors-fails $(DUAL_SURVIVOR_PASS) $(DUAL_SURVIVOR_FAILS): CHECK_THREADS = 2

dual-survivors: $(DUAL_SURVIVOR_PASS)
	@echo "dual-survivors: the benches of survivors $(DUAL_SURVIVORS) pass on the derivative's sources"

dual-survivors-fails: $(DUAL_SURVIVOR_FAILS)
	@echo "dual-survivors-fails: the benches of survivors $(DUAL_SURVIVORS) fail on their mutated copies"

# Run each bench on the derivative's sources
$(DUAL_SURVIVOR_PASS): dual-survivor-%: dual-sources
	@echo "$@: $(dual_survivor_bench_$*) on the derivative's sources"
	@$(call dual_survivor_list,$*,$(DUAL_SRC),$(DUAL_SURVIVOR_WORK)/$*/bench.f)
	@$(CHECK_SIMULATE) $(dual_survivor_bench_$*) $(DUAL_SURVIVOR_WORK)/$*/bench.f $(DUAL_SURVIVOR_WORK)/$*/bench.log \
		&& [ "$$(tail -1 $(DUAL_SURVIVOR_WORK)/$*/bench.log)" = "BENCH PASS" ] \
		&& grep -e "$(dual_survivor_result_$*)" $(DUAL_SURVIVOR_WORK)/$*/bench.log | tail -3 \
		|| { grep -m 3 -e ERROR -e "BENCH FAIL" $(DUAL_SURVIVOR_WORK)/$*/bench.log; echo "$@: the bench failed"; exit 1; }
	@echo "$@: passed"

# Apply the mutant to a copy; the patch must apply exactly, change the copy and fail the bench on its own check
$(DUAL_SURVIVOR_FAILS): dual-survivor-%-fails: dual-sources
	@echo "$@: $(dual_survivor_bench_$*) on a copy with $(DUAL_SURVIVOR_MUTANTS)/dual$*.patch"
	@rm -rf $(DUAL_SURVIVOR_WORK)/$*/mutant && mkdir -p $(DUAL_SURVIVOR_WORK)/$*/mutant && \
		cp -r $(DUAL_SRC)/rtl $(DUAL_SURVIVOR_WORK)/$*/mutant/
	@patch -s -F 0 --forward --reject-file=- --no-backup-if-mismatch -d $(DUAL_SURVIVOR_WORK)/$*/mutant -p1 < $(DUAL_SURVIVOR_MUTANTS)/dual$*.patch
	@if cmp -s $(DUAL_SRC)/$(dual_survivor_mutated_$*) $(DUAL_SURVIVOR_WORK)/$*/mutant/$(dual_survivor_mutated_$*); then \
		echo "$@: the patch left the copy as it was"; exit 1; fi
	@$(call dual_survivor_list,$*,$(DUAL_SURVIVOR_WORK)/$*/mutant,$(DUAL_SURVIVOR_WORK)/$*/mutant.f)
	@log=$(DUAL_SURVIVOR_WORK)/$*/mutant.log; \
	if $(CHECK_SIMULATE) $(dual_survivor_bench_$*) $(DUAL_SURVIVOR_WORK)/$*/mutant.f $$log; then \
		echo "$@: the mutated copy passed"; exit 1; \
	elif grep -q "^BENCH FAIL" $$log && grep -q -e "$(dual_survivor_miss_$*)" $$log; then \
		grep -m 2 ERROR $$log; grep -e "$(dual_survivor_result_$*)" $$log | tail -2; \
		echo "$@: the mutated copy failed as it must"; \
	else grep -m 3 -e ERROR -e error $$log; echo "$@: the copy failed for another reason"; exit 1; fi

.DEFAULT_GOAL := $(DUAL_SURVIVORS_DEFAULT_GOAL)
