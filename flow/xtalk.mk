# Crosstalk estimate of the final routed levels by the router's coupling terms

XTALK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

XTALK := $(BUILD)/xtalk
XTALK_SCRIPT := flow/common/coupling_timing.tcl
XTALK_TABLE  := $(PYTHON) flow/common/coupling_table.py
XTALK_HOOKS  := $(foreach hook,extract plain off on,tools/hooks/coupling_$(hook).tcl)
XTALK_MODES  := func shift
# make -j 2 xtalk runs two side by side, of three threads each
XTALK_THREADS := 3

# Levels by their sign-off names: final database, constraints folder, sign-off report and timing settings
XTALK_LEVELS := pyr_engine_eco pyr_top_metal pyr_engine_1150 pyr_top_1150 pyr_engine_lp pyr_top_lp pyr_top_dual
xtalk_views = BLOCK_LEFS=$(1)/final/views/pyr_engine.lef BLOCK_LIBS=$(1)/final/views/pyr_engine_CORNER.lib
XTALK_DB_pyr_engine_eco   := $(BUILD)/eco/pyr_engine/final/pyr_engine.odb
XTALK_SDC_pyr_engine_eco  := constraints/pyr_engine
XTALK_DB_pyr_top_metal    := $(BUILD)/metal/pyr_top/final/pyr_top.odb
XTALK_SDC_pyr_top_metal   := constraints/pyr_top
XTALK_ENV_pyr_top_metal   := $(call xtalk_views,$(BUILD)/eco/pyr_engine)
XTALK_DB_pyr_engine_1150  := $(BUILD)/pyr_engine_1150/final/pyr_engine.odb
XTALK_SDC_pyr_engine_1150 := constraints/pyr_engine_1150
XTALK_ENV_pyr_engine_1150 := FLOW_THRESHOLDS=RVT,LVT,SLVT
XTALK_DB_pyr_top_1150     := $(BUILD)/pyr_top_1150/final/pyr_top.odb
XTALK_SDC_pyr_top_1150    := constraints/pyr_top_1150
XTALK_ENV_pyr_top_1150    := FLOW_THRESHOLDS=RVT,LVT,SLVT $(call xtalk_views,$(BUILD)/pyr_engine_1150)
XTALK_DB_pyr_engine_lp    := $(BUILD)/pyr_engine_lp/final/pyr_engine.odb
XTALK_SDC_pyr_engine_lp   := constraints/pyr_engine
XTALK_DB_pyr_top_lp       := $(BUILD)/pyr_top_lp/final/pyr_top.odb
XTALK_SDC_pyr_top_lp      := constraints/pyr_top
XTALK_ENV_pyr_top_lp      := $(call xtalk_views,$(BUILD)/pyr_engine_lp) COUPLING_NETS=$(XTALK)/cured/part_nets.tsv
XTALK_DB_pyr_top_dual     := $(BUILD)/pyr_top_dual/final/pyr_top.odb
XTALK_SDC_pyr_top_dual    := constraints/pyr_top
XTALK_ENV_pyr_top_dual    := BLOCK_LEFS=$(BUILD)/handoff_lp/pyr_engine/pyr_engine.lef BLOCK_LIBS=$(BUILD)/handoff_lp/pyr_engine/pyr_engine_CORNER.lib
xtalk_signoff = $(BUILD)/signoff/$(1)/report.json

# Nets of the part that lost a noise cure: the nets that release 1.3's route-stage load_slew buffers split, found
# in the part by their named loads and driver
XTALK_NETS := $(XTALK)/nets
xtalk_connectivity = env $(LAYOUT_ENV) HOLD_JOB=netlist HOLD_DB=$(1) HOLD_NETLIST=$(XTALK_NETS)/$(2).tsv \
	$(call layout,flow/common/hold_trace.tcl) > $(XTALK_NETS)/$(2).log 2>&1 || { tail -3 $(XTALK_NETS)/$(2).log; exit 1; }
.PHONY: xtalk-cured
xtalk-cured: PNR_THREADS := $(XTALK_THREADS)
xtalk-cured:
	@mkdir -p $(XTALK_NETS) $(XTALK)/cured
	@$(call xtalk_connectivity,$(BUILD)/pyr_top/clocked.odb,release_1.1_clocked)
	@$(call xtalk_connectivity,$(XTALK_DB_pyr_top_metal),release_1.3)
	@$(call xtalk_connectivity,$(XTALK_DB_pyr_top_lp),part)
	@$(XTALK_TABLE) cured --release $(XTALK_NETS)/release_1.3.tsv --before $(XTALK_NETS)/release_1.1_clocked.tsv \
		--part $(XTALK_NETS)/part.tsv --out $(XTALK)/cured/part_nets.tsv --detail $(XTALK)/cured/release_nets.tsv

# The timing script on one level and mode into a folder: $(call xtalk_timing,LEVEL,MODE,FOLDER,SETTINGS)
xtalk_timing = env $(LAYOUT_ENV) "FLOW_CORNERS=slow fast" $(4) COUPLING_MODE=$(2) COUPLING_DB=$(XTALK_DB_$(1)) \
	COUPLING_SDC=$(XTALK_SDC_$(1))/$(2).sdc COUPLING_OUT=$(3) COUPLING_EXTRACT=tools/hooks/coupling_extract.tcl \
	COUPLING_PLAIN=tools/hooks/coupling_plain.tcl COUPLING_OFF=tools/hooks/coupling_off.tcl \
	COUPLING_ON=tools/hooks/coupling_on.tcl $(call layout,$(XTALK_SCRIPT))

# One level in one mode: extraction, then plain timing and the router's with coupling off and on at SS and FF
define xtalk_run
.PHONY: xtalk-$(1)-$(2)
xtalk-$(1)-$(2): PNR_THREADS := $(XTALK_THREADS)
xtalk-$(1)-$(2): $(if $(filter pyr_top_lp,$(1)),xtalk-cured)
	@mkdir -p $(XTALK)/$(1)/$(2)
	@$$(STAGE) --name xtalk-$(1)-$(2) --stamp $(XTALK)/$(1)/$(2)/.stamp --log $(XTALK)/$(1)/$(2).log \
		--inputs $(XTALK_DB_$(1)) $(XTALK_SDC_$(1))/$(2).sdc $(XTALK_SCRIPT) $(XTALK_HOOKS) flow/common/coupling_report.tcl flow/common/setup.tcl \
		$(if $(filter pyr_top_lp,$(1)),$(XTALK)/cured/part_nets.tsv) --outputs $(XTALK)/$(1)/$(2)/summary.tsv \
		-- $$(call xtalk_timing,$(1),$(2),$(XTALK)/$(1)/$(2),$(XTALK_ENV_$(1)))
	@grep -h '^coupling: .* wns' $(XTALK)/$(1)/$(2).log
endef
$(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(eval $(call xtalk_run,$(level),$(mode)))))
XTALK_RUNS := $(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),xtalk-$(level)-$(mode)))

# The same run in func mode for each level that the noise screen reads, into the screen's folder, so that the
# runs above stay as they are. It also writes the coupling capacitors of every net, and follows no nets.
XTALK_SPEF_LEVELS := pyr_engine_lp pyr_top_lp
XTALK_SPEF_RUNS   := $(BUILD)/noise/runs
xtalk_spef = $(XTALK_SPEF_RUNS)/$(1)/func/couplings.spef
define xtalk_spef_run
.PHONY: xtalk-spef-$(1)
xtalk-spef-$(1): PNR_THREADS := $(XTALK_THREADS)
xtalk-spef-$(1):
	@mkdir -p $(XTALK_SPEF_RUNS)/$(1)/func
	@$$(STAGE) --name xtalk-spef-$(1) --stamp $(XTALK_SPEF_RUNS)/$(1)/func/.stamp --log $(XTALK_SPEF_RUNS)/$(1)/func.log \
		--inputs $(XTALK_DB_$(1)) $(XTALK_SDC_$(1))/func.sdc $(XTALK_SCRIPT) $(XTALK_HOOKS) flow/common/coupling_report.tcl tools/hooks/coupling_spef.tcl \
		flow/common/setup.tcl --outputs $(XTALK_SPEF_RUNS)/$(1)/func/summary.tsv $(call xtalk_spef,$(1)) \
		-- $$(call xtalk_timing,$(1),func,$(XTALK_SPEF_RUNS)/$(1)/func,$(filter-out COUPLING_NETS=%,$(XTALK_ENV_$(1))) \
		COUPLING_SPEF=$(call xtalk_spef,$(1)) COUPLING_SPEF_EXTRACT=tools/hooks/coupling_spef.tcl)
	@grep -h '^coupling: .* wns\|^coupling: wrote' $(XTALK_SPEF_RUNS)/$(1)/func.log
endef
$(foreach level,$(XTALK_SPEF_LEVELS),$(eval $(call xtalk_spef_run,$(level))))

XTALK_TABLE_LEVELS = $(foreach level,$(XTALK_LEVELS),--level $(level)=$(1)/$(level),$(call xtalk_signoff,$(level)))
XTALK_TABLE_NETS = --nets pyr_top_lp=$(1)/pyr_top_lp --cured $(XTALK)/cured/part_nets.tsv

.PHONY: xtalk xtalk-table xtalk-table-fails
xtalk: $(XTALK_RUNS)
	@$(XTALK_TABLE) table $(call XTALK_TABLE_LEVELS,$(XTALK)) $(call XTALK_TABLE_NETS,$(XTALK)) --out $(XTALK)

xtalk-table:
	@$(XTALK_TABLE) table $(call XTALK_TABLE_LEVELS,$(XTALK)) $(call XTALK_TABLE_NETS,$(XTALK)) --out $(XTALK)

# The table must stop on a copy of the runs whose part's top lost the closing line of one endpoint list
XTALK_BROKEN := $(XTALK)/broken
xtalk-table-fails:
	@rm -rf $(XTALK_BROKEN) && mkdir -p $(XTALK_BROKEN)
	@cp -r $(foreach level,$(XTALK_LEVELS),$(XTALK)/$(level)) $(XTALK_BROKEN)/
	@sed -i '$$d' $(XTALK_BROKEN)/pyr_top_lp/func/ends_on_slow_max.tsv
	@if $(XTALK_TABLE) table $(call XTALK_TABLE_LEVELS,$(XTALK_BROKEN)) $(call XTALK_TABLE_NETS,$(XTALK_BROKEN)) \
		--out $(XTALK_BROKEN)/table > $(XTALK_BROKEN)/table.log 2>&1; then \
		echo "xtalk-table-fails: the broken copy passed"; exit 1; \
	elif grep -q 'ends_on_slow_max.tsv: no closing line' $(XTALK_BROKEN)/table.log; then \
		grep FAILED $(XTALK_BROKEN)/table.log; echo "xtalk-table-fails: the broken copy failed as it must"; \
	else \
		tail -3 $(XTALK_BROKEN)/table.log; echo "xtalk-table-fails: the broken copy failed for another reason"; exit 1; \
	fi

.DEFAULT_GOAL := $(XTALK_DEFAULT_GOAL)

include flow/noise.mk
