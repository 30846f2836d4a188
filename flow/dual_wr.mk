# Two-engine derivative with the write master's mend

DUAL_WR_DEFAULT_GOAL := $(.DEFAULT_GOAL)

DUAL_WR         := $(BUILD)/dual_wr
DUAL_WR_TOP     := $(BUILD)/pyr_top_dual_wr
DUAL_WR_SIGNOFF := $(BUILD)/signoff/pyr_top_dual_wr

# Run the derivative's targets on folders and sources of their own: the derivative's patches, then the mend and
# its test. The engine stays the part's, read through its hand-off views.
DUAL_WR_VARS = DUAL=$(DUAL_WR) DUAL_SRC=$(DUAL_WR)/src \
	"DUAL_PATCHES=$(LP_PATCHES) eco/dual_rtl.patch eco/dual_tb.patch eco/dual_write_rtl.patch eco/dual_write_tb.patch" \
	DUAL_TOP=$(DUAL_WR_TOP) "DUAL_TOP_RTL=$(call design_files,pyr_top_dual_wr)" DUAL_TOP_STAGES=flow/pyr_top_dual_wr/stages.toml \
	DUAL_CHECKS=$(BUILD)/checks/dual_wr DUAL_TOP_REPORT=$(DUAL_WR_SIGNOFF) DUAL_SIGNOFF=$(DUAL_WR_SIGNOFF) \
	DUAL_POWER=$(DUAL_WR)/power DUAL_BENCH_WORK=$(DUAL_WR)/bench \
	DUAL_HANDOFF=$(BUILD)/handoff_dual_wr DUAL_HANDOFF_WORK=$(BUILD)/handoff_dual_wr_work \
	"DUAL_RESET_DESIGNS=--engine-design designs/pyr_engine_lp.json --top-design designs/pyr_top_dual_wr.json"

.PHONY: dual-wr-top dual-wr-signoff dual-wr-own-checks dual-wr-power dual-wr-handoff dual-wr-pictures

dual-wr-top:
	@$(MAKE) --no-print-directory dual-top $(DUAL_WR_VARS)

# Whole sign-off of the top on the part's signed-off engine
dual-wr-signoff: dual-wr-top
	signoff run signoff/pyr_top_dual_wr.toml -j $(SIGNOFF_JOBS) --out $(DUAL_WR_SIGNOFF)

dual-wr-own-checks:
	@$(MAKE) --no-print-directory dual-own-checks $(DUAL_WR_VARS)

dual-wr-power:
	@$(MAKE) --no-print-directory dual-power $(DUAL_WR_VARS)

dual-wr-handoff:
	@$(MAKE) --no-print-directory dual-handoff dual-handoff-fails $(DUAL_WR_VARS)

# Any other target of the derivative on these folders
dual-wr-on-%:
	@$(MAKE) --no-print-directory $* $(DUAL_WR_VARS)

# Picture of the routed top, the macro gates and the spare cells marked
dual-wr-pictures:
	@$(MAKE) --no-print-directory dual-pictures $(DUAL_WR_VARS) DUAL_PICTURE=doc/images/pyr_top_dual_wr_routed.png

.DEFAULT_GOAL := $(DUAL_WR_DEFAULT_GOAL)
