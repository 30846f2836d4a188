# Trace of every hold buffer of a routed level to its path and the stage that added it

HOLD_DEFAULT_GOAL := $(.DEFAULT_GOAL)

HOLD_TRACE := $(BUILD)/hold_trace
HOLD_MODES   := func shift
HOLD_CORNERS := fast slow
HOLD_SCRIPT  := flow/common/hold_trace.tcl

# Trace one level: $(call hold_trace,LEVEL,FINAL_DB,SPEF_STEM,SDC_DIR,STAGE_DIR,EXTRA_ENV)
# The stage folder holds placed.odb, clocked.odb, routed.odb and the logs; a session times one corner in one mode.
hold_trace = $(call hold_trace_level,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip $(6)))
hold_trace_level = out=$(HOLD_TRACE)/$(1); mkdir -p $$out || exit 1; begin=$$(date +%s); \
	for stage in final:$(2) placed:$(5)/placed.odb clocked:$(5)/clocked.odb routed:$(5)/routed.odb; do \
		name=$${stage%%:*}; echo "hold-trace: $(1): connectivity of $${stage\#*:}"; \
		env $(LAYOUT_ENV) HOLD_JOB=netlist HOLD_DB=$${stage\#*:} HOLD_NETLIST=$$out/$$name.tsv \
			$(call layout,$(HOLD_SCRIPT)) > $$out/$$name.log 2>&1 || { tail -3 $$out/$$name.log; exit 1; }; \
	done; \
	for corner in $(HOLD_CORNERS); do for mode in $(HOLD_MODES); do \
		echo "hold-trace: $(1): timing in $$mode mode at the $$corner corner"; \
		env $(LAYOUT_ENV) $(6) HOLD_JOB=timing FLOW_CORNER=$$corner HOLD_MODE=$$mode HOLD_DB=$(2) \
			HOLD_SDC=$(4)/$$mode.sdc HOLD_SPEF=$(3)_$$corner.spef HOLD_OUT=$$out/timing_$${mode}_$$corner.tsv \
			$(call layout,$(HOLD_SCRIPT)) > $$out/timing_$${mode}_$$corner.log 2>&1 \
			|| { tail -3 $$out/timing_$${mode}_$$corner.log; exit 1; }; \
		grep '^hold_trace: .* endpoints' $$out/timing_$${mode}_$$corner.log; \
	done; done; \
	$(PYTHON) flow/common/hold_trace.py --level $(1) --out $$out --netlist $$out/final.tsv --placed $$out/placed.tsv \
		--clocked $$out/clocked.tsv --routed $$out/routed.tsv \
		$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),--timing $(mode):$(corner)=$$out/timing_$(mode)_$(corner).tsv)) \
		--log clock=$(5)/logs/clock.log --log route=$(5)/logs/route.log || exit 1; \
	echo "hold-trace: $(1) took $$(( $$(date +%s) - begin )) s"

HOLD_ENGINE_1_3 := $(BUILD)/eco/pyr_engine/final
HOLD_TOP_1_3    := $(BUILD)/metal/pyr_top/final
HOLD_GRADE_TOP  := $(BUILD)/pyr_top_1150/final
HOLD_TOP_1_3_ENV = BLOCK_LEFS=$(HOLD_ENGINE_1_3)/views/pyr_engine.lef BLOCK_LIBS=$(HOLD_ENGINE_1_3)/views/pyr_engine_CORNER.lib
HOLD_GRADE_ENV = FLOW_THRESHOLDS=RVT,LVT,SLVT BLOCK_LEFS=$(BUILD)/pyr_engine_1150/final/views/pyr_engine.lef \
	BLOCK_LIBS=$(BUILD)/pyr_engine_1150/final/views/pyr_engine_CORNER.lib
HOLD_LP_TOP_ENV = BLOCK_LEFS=$(BUILD)/pyr_engine_lp/final/views/pyr_engine.lef \
	BLOCK_LIBS=$(BUILD)/pyr_engine_lp/final/views/pyr_engine_CORNER.lib

.PHONY: hold-trace-release-1.3 hold-trace-grade hold-trace-lp hold-trace-fails

# Release 1.3: the engine after its ECO and the top after its metal ECO, on the stages of release 1.1's layouts
hold-trace-release-1.3:
	@$(call hold_trace,pyr_engine,$(HOLD_ENGINE_1_3)/pyr_engine.odb,$(HOLD_ENGINE_1_3)/pyr_engine,constraints/pyr_engine,$(BUILD)/pyr_engine,)
	@$(call hold_trace,pyr_top,$(HOLD_TOP_1_3)/pyr_top.odb,$(HOLD_TOP_1_3)/pyr_top,constraints/pyr_top,$(BUILD)/pyr_top,$(HOLD_TOP_1_3_ENV))

hold-trace-grade:
	@$(call hold_trace,pyr_top_1150,$(HOLD_GRADE_TOP)/pyr_top.odb,$(HOLD_GRADE_TOP)/pyr_top,constraints/pyr_top_1150,\
		$(BUILD)/pyr_top_1150,$(HOLD_GRADE_ENV))

# The low-power part keeps release 1.3's constraints
hold-trace-lp:
	@$(call hold_trace,pyr_engine_lp,$(BUILD)/pyr_engine_lp/final/pyr_engine.odb,$(BUILD)/pyr_engine_lp/final/pyr_engine,\
		constraints/pyr_engine,$(BUILD)/pyr_engine_lp,)
	@$(call hold_trace,pyr_top_lp,$(BUILD)/pyr_top_lp/final/pyr_top.odb,$(BUILD)/pyr_top_lp/final/pyr_top,constraints/pyr_top,\
		$(BUILD)/pyr_top_lp,$(HOLD_LP_TOP_ENV))

# Each bad input must stop the trace with its own message: a copy of release 1.3's engine with its first 100 hold
# buffers renamed, and the engine with a missing SPEF
HOLD_FAILS := $(HOLD_TRACE)/fails
hold_expect_fail = if ( $(2) ) > $(HOLD_FAILS)/$(1).log 2>&1; then \
		echo "hold-trace-fails: $(1) passed"; exit 1; \
	elif grep -q '$(3)' $(HOLD_FAILS)/$(1).log; then \
		grep -m1 '$(3)' $(HOLD_FAILS)/$(1).log; echo "hold-trace-fails: $(1) failed as it must"; \
	else \
		tail -3 $(HOLD_FAILS)/$(1).log; echo "hold-trace-fails: $(1) failed, but not on '$(3)'"; exit 1; \
	fi
hold-trace-fails:
	@mkdir -p $(HOLD_FAILS)
	@env $(LAYOUT_ENV) HOLD_JOB=rename HOLD_RENAME=100 HOLD_DB=$(HOLD_ENGINE_1_3)/pyr_engine.odb \
		HOLD_COPY=$(HOLD_FAILS)/renamed.odb $(call layout,$(HOLD_SCRIPT)) > $(HOLD_FAILS)/rename.log 2>&1 \
		|| { tail -3 $(HOLD_FAILS)/rename.log; exit 1; }
	@grep '^hold_trace: renamed 100 ' $(HOLD_FAILS)/rename.log
	@$(call hold_expect_fail,renamed,$(call hold_trace,fails/renamed,$(HOLD_FAILS)/renamed.odb,$(HOLD_ENGINE_1_3)/pyr_engine,\
		constraints/pyr_engine,$(BUILD)/pyr_engine,),100 hold buffers of the routed database are missing)
	@$(call hold_expect_fail,no_spef,$(call hold_trace,fails/no_spef,$(HOLD_ENGINE_1_3)/pyr_engine.odb,$(HOLD_FAILS)/none,\
		constraints/pyr_engine,$(BUILD)/pyr_engine,),no parasitics $(HOLD_FAILS)/none_fast.spef)

.DEFAULT_GOAL := $(HOLD_DEFAULT_GOAL)
