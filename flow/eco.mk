# Release 1.2: the error interrupt and spare cells, by ECO on release 1.1's layouts

ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO      := $(BUILD)/eco
ECO_SRC  := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(call design_files,pyr_top))

.PHONY: eco-sources synth-eco-top

# Frozen sources with the patches applied, in a copy
eco-sources:
	@$(STAGE) --name eco-sources --stamp $(ECO_SRC)/.stamp --inputs flow/eco/sources.py $(ECO_PATCHES) \
		$(shell find rtl tb -type f) --outputs $(ECO_SRC)/rtl/top/pyr_registers.sv \
		-- $(PYTHON) flow/eco/sources.py --out $(ECO_SRC) $(ECO_PATCHES)

# The patched top with the release's synthesis settings
synth-eco-top: eco-sources kit
	@$(STAGE) --name synth-eco-top --stamp $(ECO)/pyr_top/synth/.stamp --log $(ECO)/pyr_top/synth/synth.log \
		--inputs $(SYNTH_SCRIPT) $(ECO_TOP_RTL) $(TOP_SDC) $(KIT)/MANIFEST --outputs $(ECO)/pyr_top/synth/pyr_top.v \
		-- $(call synthesize,pyr_top,$(ECO)/pyr_top/synth,$(ECO_TOP_RTL),$(TOP_SDC),pyr_engine,$(ECO_SRC)/rtl/common $(ECO_SRC)/rtl/engine $(ECO_SRC)/rtl/top)

# Cell views the ECO scripts size the layouts with
ECO_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(wildcard $(KIT)/lef/*.lef)
# Expanded where used, because the Makefile sets STAGE_COMMON after it includes this file
ECO_STAGE_FILES = flow/eco/eco.tcl flow/eco/edits.tcl flow/eco/finish.tcl flow/eco/splice.py flow/eco/layout.py $(STAGE_COMMON)

# One level's ECO: $(call eco_level,LEVEL,START_BUILD,ENV,EXTRA_INPUTS,EDITS,STAGES)
# spares, then the edits on release 1.1's final database with every other net held, the splice of the new
# routes into the held layout, and its final database and parasitics
define eco_level_spares
	@$(STAGE) --name spares-$(1) --stamp $(ECO)/$(1)/spares/.stamp --inputs flow/eco/spares.py flow/eco/layout.py \
		flow/$(1)/eco.toml $(2)/final/$(1).def $(ECO_CELL_LEFS) $(3) \
		--outputs $(ECO)/$(1)/spares/spares.tcl $(ECO)/$(1)/spares/spares.tsv \
		-- $(PYTHON) flow/eco/spares.py --def $(2)/final/$(1).def --lef $(ECO_CELL_LEFS) $(3) \
		--settings flow/$(1)/eco.toml --tcl $(ECO)/$(1)/spares/spares.tcl --table $(ECO)/$(1)/spares/spares.tsv
endef

define eco_level
	$(call eco_level_spares,$(1),$(2),$(4))
	@$(STAGE) --name eco-route-$(1) --stamp $(ECO)/$(1)/work/.stamp --log $(ECO)/$(1)/logs/eco.log \
		--inputs $(2)/final/$(1).odb $(ECO)/$(1)/spares/spares.tcl $(5) $(ECO_STAGE_FILES) $(6) $(4) \
		--outputs $(ECO)/$(1)/work/unrouted.def $(ECO)/$(1)/work/routed_scratch.def $(ECO)/$(1)/work/touched.txt \
		-- env $(3) LEVEL_STAGES=$(6) ECO_START=$(2)/final/$(1).odb ECO_OUT=$(ECO)/$(1)/work \
		ECO_SPARES=$(ECO)/$(1)/spares/spares.tcl ECO_EDITS=$(5) $(call layout,flow/eco/eco.tcl)
	$(call eco_finish,$(1),$(ECO)/$(1),$(2),$(3),$(4),$(6))
endef

# Splice and final database of an ECO'd level: $(call eco_finish,LEVEL,FOLDER,START_BUILD,ENV,EXTRA_INPUTS,STAGES)
define eco_finish
	@$(STAGE) --name eco-splice-$(1) --stamp $(2)/work/.splice.stamp \
		--inputs flow/eco/splice.py $(2)/work/unrouted.def $(2)/work/routed_scratch.def \
		$(2)/work/touched.txt $(3)/final/$(1).def --outputs $(2)/work/spliced.def \
		-- $(PYTHON) flow/eco/splice.py --held $(2)/work/unrouted.def --routed $(2)/work/routed_scratch.def \
		--start $(3)/final/$(1).def --touched $(2)/work/touched.txt --out $(2)/work/spliced.def
	@$(STAGE) --name eco-finish-$(1) --stamp $(2)/final/.stamp --log $(2)/logs/finish.log \
		--inputs $(2)/work/spliced.def $(ECO_STAGE_FILES) $(6) $(5) \
		--outputs $(2)/final/$(1).odb $(2)/final/$(1).def $(2)/final/$(1).v \
		$(foreach corner,slow typical fast,$(2)/final/$(1)_$(corner).spef) \
		-- env $(4) LEVEL_STAGES=$(6) "FLOW_CORNERS=slow fast" ECO_OUT=$(2) ECO_DEF=$(2)/work/spliced.def \
		$(call layout,flow/eco/finish.tcl)
	@head -3 $(2)/reports/final_timing.rpt | tail -2
endef

.PHONY: eco-engine eco-engine-final eco-top-edits eco-top eco-top-final eco eco-own-checks check-floorplan-eco eco-signoff eco-handoff eco-handoff-fails eco-pictures eqcheck-eco-top \
	spare-distance spare-distance-fails abstract-compare abstract-compare-fails

# Engine: spares alone
ECO_ENGINE := $(ECO)/pyr_engine
ECO_ENGINE_ENV = $(ENGINE_ENV) SDC=$(ENGINE_SDC)
eco-engine: finish-engine
	$(call eco_level,pyr_engine,$(ENGINE),$(ECO_ENGINE_ENV),,,flow/pyr_engine/stages.toml)

# GDS and views of the ECO'd engine, each corner in a session of its own
ECO_ENGINE_VIEWS := $(ECO_ENGINE)/final/views
eco-engine-final: eco-engine kit
	@$(STAGE) --name eco-gds-engine --stamp $(ECO_ENGINE)/.gds.stamp --log $(ECO_ENGINE)/logs/gds.log \
		--inputs $(ECO_ENGINE)/final/pyr_engine.def flow/common/gds.py $(KIT)/MANIFEST --outputs $(ECO_ENGINE)/final/pyr_engine.gds \
		-- $(call merge_gds,$(ECO_ENGINE)/final/pyr_engine.def,$(ECO_ENGINE)/final/pyr_engine.gds,$(ENGINE_GDS_FILES),)
	@cp $(ENGINE)/scan_chains.tsv $(ENGINE)/scan_chains_summary.tsv $(ECO_ENGINE)/
	@mkdir -p $(ECO_ENGINE_VIEWS)
	@$(PYTHON) flow/common/strip_sdc.py $(ENGINE_SDC) $(ECO_ENGINE_VIEWS)/func_views.sdc
	@for corner in slow typical fast; do \
		$(STAGE) --name eco-views-engine-$$corner --stamp $(ECO_ENGINE_VIEWS)/.$$corner.stamp \
			--log $(ECO_ENGINE)/logs/views_$$corner.log \
			--inputs $(ECO_ENGINE)/final/pyr_engine.odb $(ECO_ENGINE)/final/pyr_engine_$$corner.spef \
			$(ECO_ENGINE_VIEWS)/func_views.sdc flow/common/setup.tcl flow/common/views.tcl \
			--outputs $(ECO_ENGINE_VIEWS)/pyr_engine_$$corner.lib \
			-- env $(ENGINE_ENV) FLOW_CORNER=$$corner VIEW_SDC=$(ECO_ENGINE_VIEWS)/func_views.sdc \
			VIEW_DB=$(ECO_ENGINE)/final/pyr_engine.odb VIEW_SPEF=$(ECO_ENGINE)/final/pyr_engine_$$corner.spef \
			VIEW_DIR=$(ECO_ENGINE_VIEWS) $(call layout,flow/common/views.tcl) || exit 1; \
	done

# Top: the error interrupt's cones from the patched RTL's synthesis, after the spares
ECO_TOP := $(ECO)/pyr_top
ECO_LIBERTY = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ECO_TOP_ENV = $(LAYOUT_ENV) LEVEL_BUILD=$(ECO_TOP) DESIGN=pyr_top SDC=$(TOP_SDC) \
	BLOCK_LEFS=$(ECO_ENGINE_VIEWS)/pyr_engine.lef BLOCK_LIBS=$(ECO_ENGINE_VIEWS)/pyr_engine_CORNER.lib
ECO_TOP_BLOCK = $(ECO_ENGINE_VIEWS)/pyr_engine.lef

eco-top-edits: synth-eco-top eco-engine-final finish-top
	$(call eco_level_spares,pyr_top,$(TOP),$(ECO_TOP_BLOCK))
	@$(STAGE) --name eco-edits-top --stamp $(ECO_TOP)/edits/.stamp --log $(ECO_TOP)/logs/edits.log \
		--inputs flow/eco/functional.py flow/eco/spares.py flow/eco/layout.py flow/pyr_top/eco.toml \
		$(TOP)/final/pyr_top.v $(ECO_TOP)/synth/pyr_top.v $(TOP)/final/pyr_top.def $(ECO_TOP)/spares/spares.tsv \
		$(TOP)/scan_chains.tsv $(TOP)/scan_chains_summary.tsv $(ECO_TOP_BLOCK) \
		--outputs $(ECO_TOP)/edits/edits.tcl $(ECO_TOP)/scan_chains.tsv $(ECO_TOP)/scan_chains_summary.tsv \
		-- $(PYTHON) flow/eco/functional.py --old $(TOP)/final/pyr_top.v --new $(ECO_TOP)/synth/pyr_top.v \
		--def $(TOP)/final/pyr_top.def --lef $(ECO_CELL_LEFS) $(ECO_TOP_BLOCK) --liberty $(ECO_LIBERTY) \
		--settings flow/pyr_top/eco.toml --spares $(ECO_TOP)/spares/spares.tsv \
		--chains $(TOP)/scan_chains.tsv --chains-summary $(TOP)/scan_chains_summary.tsv \
		--chains-out $(ECO_TOP)/scan_chains.tsv --summary-out $(ECO_TOP)/scan_chains_summary.tsv \
		--tcl $(ECO_TOP)/edits/edits.tcl --report $(ECO_TOP)/edits/report.txt

eco-top: eco-top-edits
	$(call eco_level,pyr_top,$(TOP),$(ECO_TOP_ENV),$(ECO_TOP_BLOCK),$(ECO_TOP)/edits/edits.tcl,flow/pyr_top/stages.toml)

# GDS of the ECO'd top with the ECO'd engines, and its views
ECO_TOP_VIEWS := $(ECO_TOP)/final/views
eco-top-final: eco-top
	@$(STAGE) --name eco-gds-top --stamp $(ECO_TOP)/.gds.stamp --log $(ECO_TOP)/logs/gds.log \
		--inputs $(ECO_TOP)/final/pyr_top.def $(ECO_ENGINE)/final/pyr_engine.gds $(ECO_TOP_BLOCK) flow/common/gds.py \
		$(KIT)/MANIFEST --outputs $(ECO_TOP)/final/pyr_top.gds \
		-- $(call merge_gds,$(ECO_TOP)/final/pyr_top.def,$(ECO_TOP)/final/pyr_top.gds,$(ENGINE_GDS_FILES) $(ECO_ENGINE)/final/pyr_engine.gds,$(ECO_TOP_BLOCK))
	@mkdir -p $(ECO_TOP_VIEWS)
	@$(PYTHON) flow/common/strip_sdc.py $(TOP_SDC) $(ECO_TOP_VIEWS)/func_views.sdc
	@for corner in slow typical fast; do \
		$(STAGE) --name eco-views-top-$$corner --stamp $(ECO_TOP_VIEWS)/.$$corner.stamp \
			--log $(ECO_TOP)/logs/views_$$corner.log \
			--inputs $(ECO_TOP)/final/pyr_top.odb $(ECO_TOP)/final/pyr_top_$$corner.spef \
			$(ECO_ENGINE_VIEWS)/pyr_engine_$$corner.lib $(ECO_TOP_VIEWS)/func_views.sdc flow/common/setup.tcl \
			flow/common/views.tcl --outputs $(ECO_TOP_VIEWS)/pyr_top_$$corner.lib \
			-- env $(ECO_TOP_ENV) FLOW_CORNER=$$corner VIEW_SDC=$(ECO_TOP_VIEWS)/func_views.sdc \
			VIEW_DB=$(ECO_TOP)/final/pyr_top.odb VIEW_SPEF=$(ECO_TOP)/final/pyr_top_$$corner.spef \
			VIEW_DIR=$(ECO_TOP_VIEWS) $(call layout,flow/common/views.tcl) || exit 1; \
	done

eco: eco-engine-final eco-top-final

# Equivalence of the ECO'd top with the patched RTL in functional mode, the engines compared at their pins
eqcheck-eco-top: synth-eco-top
	@$(STAGE) --name eqcheck-eco-top --stamp $(ECO_TOP)/.eqcheck.stamp --log $(ECO_TOP)/logs/eqcheck.log \
		--inputs $(ECO_TOP)/final/pyr_top.v $(ECO_TOP)/synth/pyr_top.v $(ECO_TOP_RTL) $(EQCHECK_SCRIPT) $(KIT)/MANIFEST \
		-- $(equivalence) --top pyr_top --netlist $(ECO_TOP)/final/pyr_top.v --work $(ECO_TOP)/eqcheck \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(ECO_TOP)/synth/stages --rtl $(ECO_TOP_RTL) \
		--clock pclk --constant test_mode=0 --blackbox pyr_engine --several-clocks --allow-x --budget 1800

# Spare groups within reach of every logic cell of each ECO'd level
SPARE_REACH ?= 25
spare-distance:
	@$(CHECK)/spare_distance.py --def $(ECO_ENGINE)/final/pyr_engine.def --lef $(ECO_CELL_LEFS) \
		--reach $(SPARE_REACH) --name spare-distance-engine; engine=$$?; \
	$(CHECK)/spare_distance.py --def $(ECO_TOP)/final/pyr_top.def --lef $(ECO_CELL_LEFS) $(ECO_ENGINE_VIEWS)/pyr_engine.lef \
		--reach $(SPARE_REACH) --name spare-distance-top; top=$$?; \
	cat $(CHECKS)/spare-distance-engine.txt $(CHECKS)/spare-distance-top.txt > $(CHECKS)/spare-distance.txt; \
	[ $$engine -eq 0 ] && [ $$top -eq 0 ]

# The engine without its first group at a channel's mouth must fail
spare-distance-fails:
	@mkdir -p $(FIXTURES)
	@grep -v -e ' spare_03_' $(ECO_ENGINE)/final/pyr_engine.def > $(FIXTURES)/no_spare_03.def
	@$(call expect_miss,spare-distance-fails,$(CHECK)/spare_distance.py --def $(FIXTURES)/no_spare_03.def \
		--lef $(ECO_CELL_LEFS) --reach $(SPARE_REACH) --name spare-distance-fails)

# The ECO'd engine's abstract keeps release 1.1's pins and obstructions, and a moved pin fails
abstract-compare:
	@$(CHECK)/abstract_compare.py --before $(ENGINE)/final/views/pyr_engine.lef --after $(ECO_ENGINE_VIEWS)/pyr_engine.lef

abstract-compare-fails:
	@mkdir -p $(FIXTURES)
	@$(PYTHON) checks/broken.py abstract $(ECO_ENGINE_VIEWS)/pyr_engine.lef $(FIXTURES)/moved_pin.lef
	@$(call expect_miss,abstract-compare-fails,$(CHECK)/abstract_compare.py --before $(ENGINE)/final/views/pyr_engine.lef \
		--after $(FIXTURES)/moved_pin.lef --name abstract-compare-fails)

# The ECO'd levels on the project's own checks: release 1.1's checks on the ECO'd layouts, their power runs and
# chain tables, and the ECO's own
ECO_CHECK_VARIABLES = ENGINE_FINAL_NETLIST=$(ECO_ENGINE)/final/pyr_engine.v TOP_FINAL_NETLIST=$(ECO_TOP)/final/pyr_top.v \
	ENGINE_FINAL_SPEF='$(ECO_ENGINE)/final/pyr_engine_{corner}.spef' TOP_FINAL_SPEF='$(ECO_TOP)/final/pyr_top_{corner}.spef' \
	"SCAN_FINAL_SUMMARIES=--levels engine top --engine-summary $(ENGINE)/scan_chains_summary.tsv \
	--top-summary $(ECO_TOP)/scan_chains_summary.tsv --top-table $(ECO_TOP)/scan_chains.tsv" \
	IR_SUM_ENGINE=$(BUILD)/signoff/pyr_engine_eco/report.json IR_SUM_TOP=$(BUILD)/signoff/pyr_top_eco \
	DROP_TOP_DEF=$(ECO_TOP)/final/pyr_top.def DROP_ENGINE_DEF=$(ECO_ENGINE)/final/pyr_engine.def \
	DROP_ENGINE_LEF=$(ECO_ENGINE_VIEWS)/pyr_engine.lef \
	DROP_ENGINE_POWER=$(BUILD)/signoff/pyr_engine_eco/power/instances.tsv \
	DROP_TOP_POWER=$(BUILD)/signoff/pyr_top_eco/power/instances.tsv
ECO_OWN_CHECKS = $(OWN_CHECKS) flat-drop-solvers spare-distance spare-distance-fails abstract-compare \
	abstract-compare-fails check-floorplan-eco eqcheck-eco-top

eco-own-checks:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARIABLES) "OWN_CHECKS=$(ECO_OWN_CHECKS)"

# Floorplan and scan targets on the ECO'd layouts, with release 1.1's floorplan plans
check-floorplan-eco:
	$(PYTHON) flow/check_floorplan.py --engine $(ENGINE) --top $(TOP) --engine-views $(ECO_ENGINE_VIEWS) \
		--engine-def $(ECO_ENGINE)/final/pyr_engine.def --top-def $(ECO_TOP)/final/pyr_top.def \
		--top-table $(ECO_TOP)/scan_chains.tsv

# Pictures of the ECO'd levels, the spare cells and the new logic highlighted
eco-pictures: eco-engine-final eco-top
	@$(STAGE) --name picture-engine-eco --stamp $(ECO_ENGINE)/.picture.stamp --log $(ECO_ENGINE)/logs/picture.log \
		--inputs $(ECO_ENGINE)/final/pyr_engine.def flow/common/picture.tcl --outputs doc/images/pyr_engine_eco_routed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(ECO_ENGINE)/final/pyr_engine.def PICTURE=doc/images/pyr_engine_eco_routed.png \
		PICTURE_WIDTH=640 "PICTURE_HIGHLIGHT=spare_*" openroad -no_init -exit flow/common/picture.tcl
	@$(STAGE) --name picture-top-eco --stamp $(ECO_TOP)/.picture.stamp --log $(ECO_TOP)/logs/picture.log \
		--inputs $(ECO_TOP)/final/pyr_top.def $(ECO_TOP_BLOCK) flow/common/picture.tcl \
		--outputs doc/images/pyr_top_eco_routed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(ECO_TOP)/final/pyr_top.def PICTURE=doc/images/pyr_top_eco_routed.png \
		BLOCK_LEFS=$(ECO_TOP_BLOCK) PICTURE_WIDTH=800 "PICTURE_HIGHLIGHT=spare_* eco_* u_registers.error_irq_enable*" \
		openroad -no_init -exit flow/common/picture.tcl

# Hand-off views of the ECO'd levels, with the places of their spare cells
ECO_HANDOFF = HANDOFF_ENGINE_BUILD=$(ECO_ENGINE) HANDOFF_TOP_BUILD=$(ECO_TOP) HANDOFF_BUILDS=eco
eco-handoff:
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)
	@cp $(ECO_ENGINE)/spares/spares.tsv $(HANDOFF)/pyr_engine/pyr_engine_spares.tsv
	@cp $(ECO_TOP)/spares/spares.tsv $(HANDOFF)/pyr_top/pyr_top_spares.tsv
	@echo "handoff: the spare cells' places are in $(HANDOFF)/pyr_engine/pyr_engine_spares.tsv and $(HANDOFF)/pyr_top/pyr_top_spares.tsv"

eco-handoff-fails:
	@$(MAKE) --no-print-directory handoff-fails $(ECO_HANDOFF)

# Whole sign-off of the ECO'd levels, the engine first, then the project's own checks on them
eco-signoff: eco
	signoff run signoff/pyr_engine_eco.toml
	signoff run signoff/pyr_top_eco.toml -j $(SIGNOFF_JOBS)
	@$(MAKE) --no-print-directory eco-own-checks

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
