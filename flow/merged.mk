# Merged routed block, timed with coupling

# Keep the includer's default goal
MERGED_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Final layouts of the two levels and the top's constraints folder
MERGED_ENGINE  ?= $(BUILD)/pyr_engine_lp
MERGED_TOP     ?= $(BUILD)/pyr_top_lp
MERGED_SDC_DIR ?= constraints/pyr_top
MERGED         ?= $(BUILD)/merged/$(notdir $(MERGED_TOP))
MERGED_MODES   := func shift
# Four threads at most, fixed so that runs repeat
MERGED_THREADS := 4

MERGED_DEF     := $(MERGED)/pyr_block.def
MERGED_DB      := $(MERGED)/pyr_block.odb
MERGED_NETLIST := $(MERGED)/pyr_block.v
MERGED_SUMMARY := $(MERGED)/merge.json
MERGED_SCRIPT  := flow/common/merged_timing.tcl
MERGED_HOOKS   := $(foreach hook,extract plain off on,tools/hooks/coupling_$(hook).tcl)
MERGED_CHECK    = CHECK_RESULTS=$(MERGED) $(PYTHON) checks/merge_block.py
MERGED_LEFS     = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(wildcard $(KIT)/lef/*.lef)
MERGED_ENV      = $(LAYOUT_ENV) AIM_HOOK= "FLOW_CORNERS=slow fast" MERGED_DB=$(MERGED_DB)

.PHONY: merged-db merged-clock merged-timing-fails $(foreach mode,$(MERGED_MODES),merged-run-$(mode) merged-timing-$(mode))

# Merge the engines into the top by origin and orientation, then let the router build the design from that DEF
merged-db: PNR_THREADS := $(MERGED_THREADS)
merged-db:
	@mkdir -p $(MERGED)
	@$(STAGE) --name merged-def --stamp $(MERGED)/.def.stamp --log $(MERGED)/merge.log \
		--inputs $(MERGED_TOP)/final/pyr_top.def $(MERGED_ENGINE)/final/pyr_engine.def \
		$(MERGED_ENGINE)/final/views/pyr_engine.lef checks/merge_block.py checks/merge_def.py checks/common.py \
		--outputs $(MERGED_DEF) $(MERGED_SUMMARY) \
		-- $(PYTHON) checks/merge_block.py merge --top-def $(MERGED_TOP)/final/pyr_top.def \
		--engine-def $(MERGED_ENGINE)/final/pyr_engine.def --engine-lef $(MERGED_ENGINE)/final/views/pyr_engine.lef \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lefs $(MERGED_LEFS) \
		--out $(MERGED_DEF) --summary $(MERGED_SUMMARY)
	@tail -1 $(MERGED)/merge.log
	@$(STAGE) --name merged-db --stamp $(MERGED)/.db.stamp --log $(MERGED)/database.log \
		--inputs $(MERGED_DEF) $(MERGED_SCRIPT) flow/common/setup.tcl \
		--outputs $(MERGED_DB) $(MERGED_NETLIST) \
		-- env $(MERGED_ENV) MERGED_JOB=database MERGED_DEF=$(MERGED_DEF) MERGED_NETLIST=$(MERGED_NETLIST) \
		$(call layout,$(MERGED_SCRIPT))
	@grep -h '^merged: ' $(MERGED)/database.log

# Extraction with pairs, then plain timing and the router's with coupling off and on, at SS and FF
define merged_run
merged-run-$(1): PNR_THREADS := $(MERGED_THREADS)
merged-run-$(1): merged-db
	@mkdir -p $(MERGED)/$(1)
	@$$(STAGE) --name merged-run-$(1) --stamp $(MERGED)/$(1)/.stamp --log $(MERGED)/$(1).log \
		--inputs $(MERGED_DB) $(MERGED_SDC_DIR)/$(1).sdc $(MERGED_SCRIPT) $(MERGED_HOOKS) flow/common/setup.tcl \
		flow/common/checks.tcl flow/common/coupling_report.tcl --outputs $(MERGED)/$(1)/summary.tsv \
		-- env $$(MERGED_ENV) MERGED_JOB=timing COUPLING_MODE=$(1) COUPLING_SDC=$(MERGED_SDC_DIR)/$(1).sdc \
		COUPLING_OUT=$(MERGED)/$(1) COUPLING_EXTRACT=tools/hooks/coupling_extract.tcl \
		COUPLING_PLAIN=tools/hooks/coupling_plain.tcl COUPLING_OFF=tools/hooks/coupling_off.tcl \
		COUPLING_ON=tools/hooks/coupling_on.tcl $$(call layout,$(MERGED_SCRIPT))
	@grep -h '^merged: .* wns' $(MERGED)/$(1).log

merged-timing-$(1): merged-run-$(1)
	@$(MERGED_CHECK) timing --runs $(MERGED) --modes $(1) --name merged-timing-$(1)
endef
$(foreach mode,$(MERGED_MODES),$(eval $(call merged_run,$(mode))))

# Clock arrival at every register and macro clock pin, plain against coupled
merged-clock: merged-run-func
	@$(MERGED_CHECK) clock --runs $(MERGED) --merge-summary $(MERGED_SUMMARY)

# Broken copies of the runs must stop the checks: a summary without its closing line, coupled slack made negative
# on an otherwise clean summary, and a clock sink without an arrival
MERGED_BROKEN := $(MERGED)/broken
merged_expect_stop = if $(2) > $(MERGED_BROKEN)/$(1).log 2>&1; then \
		tail -3 $(MERGED_BROKEN)/$(1).log; echo "merged-timing-fails: $(1) passed"; exit 1; \
	elif grep -q "$(3)" $(MERGED_BROKEN)/$(1).log; then \
		grep -h "$(3)" $(MERGED_BROKEN)/$(1).log | head -2; echo "merged-timing-fails: $(1) stopped as it must"; \
	else \
		tail -3 $(MERGED_BROKEN)/$(1).log; echo "merged-timing-fails: $(1) stopped for another reason"; exit 1; \
	fi
merged-timing-fails: merged-run-func merged-run-shift
	@rm -rf $(MERGED_BROKEN) && mkdir -p $(MERGED_BROKEN)/unclosed/func $(MERGED_BROKEN)/negative/func \
		$(MERGED_BROKEN)/unclocked/func
	@sed '$$d' $(MERGED)/func/summary.tsv > $(MERGED_BROKEN)/unclosed/func/summary.tsv
	@awk -F '\t' -v OFS='\t' 'NR > 1 && $$1 != "end" { for (field = 4; field <= 7; field++) $$field = 10.0 } \
		$$1 == "on" && $$3 == "slow" { $$4 = -0.01 } { print }' $(MERGED)/func/summary.tsv \
		> $(MERGED_BROKEN)/negative/func/summary.tsv
	@cp $(MERGED)/func/clock_*.tsv $(MERGED_BROKEN)/unclocked/func/
	@awk -F '\t' -v OFS='\t' 'NR == 2 { $$3 = "-" } { print }' $(MERGED)/func/clock_on_slow.tsv \
		> $(MERGED_BROKEN)/unclocked/func/clock_on_slow.tsv
	@$(call merged_expect_stop,unclosed,$(MERGED_CHECK) timing --runs $(MERGED_BROKEN)/unclosed --modes func \
		--name merged-timing-unclosed,summary.tsv: no closing line)
	@$(call merged_expect_stop,negative,$(MERGED_CHECK) timing --runs $(MERGED_BROKEN)/negative --modes func \
		--name merged-timing-negative,func slow on setup: WNS -0.0 ps.* FAIL)
	@$(call merged_expect_stop,unclocked,$(MERGED_CHECK) clock --runs $(MERGED_BROKEN)/unclocked \
		--merge-summary $(MERGED_SUMMARY) --name merged-clock-unclocked,is no number)

.DEFAULT_GOAL := $(MERGED_DEFAULT_GOAL)
