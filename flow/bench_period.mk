# Error interrupt test at other clk periods

# Keep the includer's default goal
BENCH_PERIOD_DEFAULT_GOAL := $(.DEFAULT_GOAL)

BENCH_PERIOD_WORK ?= $(BUILD)/bench_period
# 1.2 GHz, the grade's 1.15 GHz and release 1.3's 1.06 GHz
BENCH_PERIODS     ?= 0.8333 0.8696 0.9434
BENCH_PERIOD_FAILS_AT := 0.8333
BENCH_PERIOD_MESSAGE  := no pclk edge at 0.655 ns after a clk edge
TOP_BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/pyr_top.json'))['bench']['files']))")

# File list of the top bench on a patched copy: $(call bench_period_list,SOURCES,LIST)
# The bench sets no time unit and the sign-off builds it in ns, so the list opens with a file that sets it.
bench_period_list = mkdir -p $(dir $(2)) && printf '`timescale 1ns/1ps\n' > $(2:.f=_unit.sv) && \
	printf '%s\n' $(2:.f=_unit.sv) $(1)/tb/cells/*.sv $(1)/tb/macros/*.sv $(addprefix $(1)/,$(TOP_RTL) $(TOP_BENCH_FILES)) > $(2)

# One run of error_irq at a clk period: $(call bench_period_run,LIST,PERIOD,LOG); it passes only with BENCH PASS last and no BENCH FAIL
bench_period_run = $(CHECK_SIMULATE) pyr_top_tb $(1) $(3) +test=error_irq +period_ns=$(2) && \
	! grep -q "BENCH FAIL" $(3) && [ "$$(tail -1 $(3))" = "BENCH PASS" ]

.PHONY: bench-period bench-period-fails

# The grade's test patch at every period
bench-period: grade-sources
	@$(call bench_period_list,$(GRADE_SRC),$(BENCH_PERIOD_WORK)/grade.f)
	@status=0; for period in $(BENCH_PERIODS); do \
		log=$(BENCH_PERIOD_WORK)/grade_error_irq_$$period.log; \
		echo "bench-period: error_irq on the grade's sources at $$period ns"; \
		if $(call bench_period_run,$(BENCH_PERIOD_WORK)/grade.f,$$period,$$log); then \
			grep " edges from the meeting: begun" $$log | sed 's/^/  /'; echo "bench-period: $$period ns passed"; \
		else grep -m 4 -e "BENCH FAIL" -e "FATAL" -e "ERROR" -e "error:" $$log; echo "bench-period: $$period ns FAILED"; status=1; fi; \
	done; exit $$status

# Release 1.3's test must fail where its phase search gives up
bench-period-fails: metal-sources
	@$(call bench_period_list,$(METAL_SRC),$(BENCH_PERIOD_WORK)/metal.f)
	@log=$(BENCH_PERIOD_WORK)/metal_error_irq_$(BENCH_PERIOD_FAILS_AT).log; \
	echo "bench-period-fails: error_irq on release 1.3's sources at $(BENCH_PERIOD_FAILS_AT) ns"; \
	if $(call bench_period_run,$(BENCH_PERIOD_WORK)/metal.f,$(BENCH_PERIOD_FAILS_AT),$$log); then \
		echo "bench-period-fails: release 1.3's test passed at $(BENCH_PERIOD_FAILS_AT) ns"; exit 1; \
	elif grep -q "BENCH FAIL: $(BENCH_PERIOD_MESSAGE)" $$log; then \
		grep -m 1 "BENCH FAIL" $$log; echo "bench-period-fails: release 1.3's test failed as it must"; \
	else grep -m 4 -e "BENCH FAIL" -e "FATAL" -e "ERROR" -e "error:" $$log; \
		echo "bench-period-fails: release 1.3's test failed for another reason"; exit 1; fi

.DEFAULT_GOAL := $(BENCH_PERIOD_DEFAULT_GOAL)
