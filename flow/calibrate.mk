# Coupled timing of the earlier stages against the final crosstalk estimate

CALIBRATE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

CALIBRATE := $(BUILD)/xtalk/calibrate
CALIBRATE_FINAL  := $(BUILD)/xtalk
CALIBRATE_SCRIPT := flow/common/coupling_stage.tcl
CALIBRATE_TABLE  := $(PYTHON) flow/common/calibration_table.py
CALIBRATE_HOOKS  := $(foreach hook,plain off on,tools/hooks/coupling_$(hook).tcl)
CALIBRATE_MODES  := func shift
CALIBRATE_STAGES := placed clocked global_route
# make -j 2 xtalk-calibrate runs two side by side, of two threads each
CALIBRATE_THREADS := 2

# Levels of release 1.5: build folder, design, constraints folder, stage settings and block views
CALIBRATE_LEVELS := pyr_engine_lp pyr_top_lp
CALIBRATE_BUILD_pyr_engine_lp  := $(BUILD)/pyr_engine_lp
CALIBRATE_DESIGN_pyr_engine_lp := pyr_engine
CALIBRATE_SDC_pyr_engine_lp    := constraints/pyr_engine
CALIBRATE_STAGES_pyr_engine_lp := flow/pyr_engine_lp/stages.toml
CALIBRATE_BUILD_pyr_top_lp     := $(BUILD)/pyr_top_lp
CALIBRATE_DESIGN_pyr_top_lp    := pyr_top
CALIBRATE_SDC_pyr_top_lp       := constraints/pyr_top
CALIBRATE_STAGES_pyr_top_lp    := flow/pyr_top_lp/stages.toml
CALIBRATE_VIEWS_pyr_top_lp     := $(BUILD)/pyr_engine_lp/final/views
CALIBRATE_ENV_pyr_top_lp       := BLOCK_LEFS=$(CALIBRATE_VIEWS_pyr_top_lp)/pyr_engine.lef \
	BLOCK_LIBS=$(CALIBRATE_VIEWS_pyr_top_lp)/pyr_engine_CORNER.lib
CALIBRATE_INPUTS_pyr_top_lp    := $(CALIBRATE_VIEWS_pyr_top_lp)/pyr_engine.lef \
	$(CALIBRATE_VIEWS_pyr_top_lp)/pyr_engine_slow.lib $(CALIBRATE_VIEWS_pyr_top_lp)/pyr_engine_fast.lib

# Database of each stage; the global-route estimate reads the guides that the routed database keeps
CALIBRATE_DB_placed       = $(CALIBRATE_BUILD_$(1))/placed.odb
CALIBRATE_DB_clocked      = $(CALIBRATE_BUILD_$(1))/clocked.odb
CALIBRATE_DB_global_route = $(CALIBRATE_BUILD_$(1))/routed.odb

# One stage of one level in one mode, timed plain and with the router's coupling terms off and on at SS and FF
define calibrate_stage
.PHONY: xtalk-calibrate-$(1)-$(2)-$(3)
xtalk-calibrate-$(1)-$(2)-$(3): PNR_THREADS := $(CALIBRATE_THREADS)
xtalk-calibrate-$(1)-$(2)-$(3):
	@mkdir -p $(CALIBRATE)/$(1)/$(2)/$(3)
	@$$(STAGE) --name xtalk-calibrate-$(1)-$(2)-$(3) --stamp $(CALIBRATE)/$(1)/$(2)/$(3)/.stamp \
		--log $(CALIBRATE)/$(1)/$(2)/$(3).log \
		--inputs $(call CALIBRATE_DB_$(3),$(1)) $(CALIBRATE_SDC_$(1))/$(2).sdc $(CALIBRATE_SDC_$(1))/func.sdc \
		$(CALIBRATE_BUILD_$(1))/floorplan/plan.tcl $(CALIBRATE_STAGES_$(1)) $(CALIBRATE_SCRIPT) $(CALIBRATE_HOOKS) \
		flow/common/setup.tcl flow/common/checks.tcl flow/common/threshold.tcl flow/common/settings.py flow/common/coupling_report.tcl \
		$(CALIBRATE_INPUTS_$(1)) --outputs $(CALIBRATE)/$(1)/$(2)/$(3)/summary.tsv \
		-- env $$(LAYOUT_ENV) "FLOW_CORNERS=slow fast" $(CALIBRATE_ENV_$(1)) COUPLING_STAGE=$(3) COUPLING_MODE=$(2) \
		COUPLING_DB=$(call CALIBRATE_DB_$(3),$(1)) COUPLING_SDC=$(CALIBRATE_SDC_$(1))/$(2).sdc \
		COUPLING_PLAN=$(CALIBRATE_BUILD_$(1))/floorplan/plan.tcl LEVEL_STAGES=$(CALIBRATE_STAGES_$(1)) \
		COUPLING_OUT=$(CALIBRATE)/$(1)/$(2)/$(3) COUPLING_PLAIN=tools/hooks/coupling_plain.tcl \
		COUPLING_OFF=tools/hooks/coupling_off.tcl COUPLING_ON=tools/hooks/coupling_on.tcl \
		$$(call layout,$(CALIBRATE_SCRIPT))
	@grep -h '^calibrate: .* wns' $(CALIBRATE)/$(1)/$(2)/$(3).log
endef
$(foreach level,$(CALIBRATE_LEVELS),$(foreach mode,$(CALIBRATE_MODES),$(foreach stage,$(CALIBRATE_STAGES),\
	$(eval $(call calibrate_stage,$(level),$(mode),$(stage))))))

# Every stage of one level in one mode
define calibrate_run
.PHONY: xtalk-calibrate-$(1)-$(2)
xtalk-calibrate-$(1)-$(2): $(foreach stage,$(CALIBRATE_STAGES),xtalk-calibrate-$(1)-$(2)-$(stage))
endef
$(foreach level,$(CALIBRATE_LEVELS),$(foreach mode,$(CALIBRATE_MODES),$(eval $(call calibrate_run,$(level),$(mode)))))
CALIBRATE_RUNS := $(foreach level,$(CALIBRATE_LEVELS),$(foreach mode,$(CALIBRATE_MODES),xtalk-calibrate-$(level)-$(mode)))

# The table reads make xtalk's results as they stand, without running them again
CALIBRATE_TABLE_LEVELS = $(foreach level,$(CALIBRATE_LEVELS),--level $(level)=$(1)/$(level),$(2)/$(level) \
	--margins $(CALIBRATE_STAGES_$(level)))

.PHONY: xtalk-calibrate xtalk-calibrate-table xtalk-calibrate-fails
xtalk-calibrate: $(CALIBRATE_RUNS)
	@$(CALIBRATE_TABLE) $(call CALIBRATE_TABLE_LEVELS,$(CALIBRATE),$(CALIBRATE_FINAL)) --out $(CALIBRATE)

xtalk-calibrate-table:
	@$(CALIBRATE_TABLE) $(call CALIBRATE_TABLE_LEVELS,$(CALIBRATE),$(CALIBRATE_FINAL)) --out $(CALIBRATE)

# The table must stop on a copy of the final results whose top summary in func mode lost its closing line
CALIBRATE_BROKEN := $(CALIBRATE)/broken
xtalk-calibrate-fails:
	@rm -rf $(CALIBRATE_BROKEN) && mkdir -p $(CALIBRATE_BROKEN)/final
	@cp -r $(foreach level,$(CALIBRATE_LEVELS),$(CALIBRATE_FINAL)/$(level)) $(CALIBRATE_BROKEN)/final/
	@sed -i '$$d' $(CALIBRATE_BROKEN)/final/pyr_top_lp/func/summary.tsv
	@if $(CALIBRATE_TABLE) $(call CALIBRATE_TABLE_LEVELS,$(CALIBRATE),$(CALIBRATE_BROKEN)/final) \
		--out $(CALIBRATE_BROKEN)/table > $(CALIBRATE_BROKEN)/table.log 2>&1; then \
		echo "xtalk-calibrate-fails: the broken copy passed"; exit 1; \
	elif grep -q 'pyr_top_lp/func/summary.tsv: no closing line' $(CALIBRATE_BROKEN)/table.log; then \
		grep FAILED $(CALIBRATE_BROKEN)/table.log; echo "xtalk-calibrate-fails: the broken copy failed as it must"; \
	else \
		tail -3 $(CALIBRATE_BROKEN)/table.log; echo "xtalk-calibrate-fails: the broken copy failed for another reason"; exit 1; \
	fi

.DEFAULT_GOAL := $(CALIBRATE_DEFAULT_GOAL)
