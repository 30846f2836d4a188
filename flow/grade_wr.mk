# The 1.15 GHz grade's top with the write master's mend

GRADE_WR_DEFAULT_GOAL := $(.DEFAULT_GOAL)

GRADE_WR         := $(BUILD)/grade_wr
GRADE_WR_TOP     := $(BUILD)/pyr_top_1150_wr
GRADE_WR_SIGNOFF := $(BUILD)/signoff/pyr_top_1150_wr

# Run the grade's targets with a top of its own: release 1.3's patches and the grade's test patch, then the mend
# and its test. The engine stays the grade's.
GRADE_WR_VARS = GRADE_SRC=$(GRADE_WR)/src \
	"GRADE_PATCHES=$(METAL_PATCHES) eco/grade_tb.patch eco/grade_write_rtl.patch eco/write_tb.patch" \
	GRADE_TOP=$(GRADE_WR_TOP) GRADE_TOP_STAGES=flow/pyr_top_1150_wr/stages.toml GRADE_CHECKS=$(BUILD)/checks/grade_wr GRADE_TOP_SIGNOFF=$(GRADE_WR_SIGNOFF) \
	GRADE_MARKS=$(GRADE_WR)/marks GRADE_HANDOFF_DIR=$(BUILD)/handoff_1150_wr

.PHONY: grade-wr-top grade-wr-signoff grade-wr-own-checks grade-wr-handoff grade-wr-pictures

grade-wr-top:
	@$(MAKE) --no-print-directory grade-top $(GRADE_WR_VARS)

# Whole sign-off of the top on the grade's signed-off engine
grade-wr-signoff: grade-wr-top
	signoff run signoff/pyr_top_1150_wr.toml -j $(SIGNOFF_JOBS) --out $(GRADE_WR_SIGNOFF)

grade-wr-own-checks:
	@$(MAKE) --no-print-directory grade-own-checks $(GRADE_WR_VARS)

grade-wr-handoff:
	@$(MAKE) --no-print-directory grade-handoff grade-handoff-fails $(GRADE_WR_VARS)

# Pictures of the routed engine and of this top
grade-wr-pictures:
	@$(MAKE) --no-print-directory grade-pictures $(GRADE_WR_VARS) GRADE_TOP_PICTURE=doc/images/pyr_top_1150_wr_routed.png

# Any other target of the grade on these folders
grade-wr-on-%:
	@$(MAKE) --no-print-directory $* $(GRADE_WR_VARS)

.DEFAULT_GOAL := $(GRADE_WR_DEFAULT_GOAL)
