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
ECO_STAGE_FILES := flow/eco/eco.tcl flow/eco/finish.tcl flow/eco/splice.py flow/eco/layout.py $(STAGE_COMMON)

# One level's ECO: $(call eco_level,LEVEL,START_BUILD,ENV,EXTRA_INPUTS,EDITS,STAGES)
# spares, then the edits on release 1.1's final database with every other net held, the splice of the new
# routes into the held layout, and its final database and parasitics
define eco_level
	@$(STAGE) --name spares-$(1) --stamp $(ECO)/$(1)/spares/.stamp --inputs flow/eco/spares.py flow/eco/layout.py \
		flow/$(1)/eco.toml $(2)/final/$(1).def $(ECO_CELL_LEFS) $(4) \
		--outputs $(ECO)/$(1)/spares/spares.tcl $(ECO)/$(1)/spares/spares.tsv \
		-- $(PYTHON) flow/eco/spares.py --def $(2)/final/$(1).def --lef $(ECO_CELL_LEFS) $(4) \
		--settings flow/$(1)/eco.toml --tcl $(ECO)/$(1)/spares/spares.tcl --table $(ECO)/$(1)/spares/spares.tsv
	@$(STAGE) --name eco-route-$(1) --stamp $(ECO)/$(1)/work/.stamp --log $(ECO)/$(1)/logs/eco.log \
		--inputs $(2)/final/$(1).odb $(ECO)/$(1)/spares/spares.tcl $(5) $(ECO_STAGE_FILES) $(6) $(4) \
		--outputs $(ECO)/$(1)/work/unrouted.def $(ECO)/$(1)/work/routed_scratch.def $(ECO)/$(1)/work/touched.txt \
		-- env $(3) LEVEL_STAGES=$(6) ECO_START=$(2)/final/$(1).odb ECO_OUT=$(ECO)/$(1)/work \
		ECO_SPARES=$(ECO)/$(1)/spares/spares.tcl ECO_EDITS=$(5) $(call layout,flow/eco/eco.tcl)
	@$(STAGE) --name eco-splice-$(1) --stamp $(ECO)/$(1)/work/.splice.stamp \
		--inputs flow/eco/splice.py $(ECO)/$(1)/work/unrouted.def $(ECO)/$(1)/work/routed_scratch.def \
		$(ECO)/$(1)/work/touched.txt $(2)/final/$(1).def --outputs $(ECO)/$(1)/work/spliced.def \
		-- $(PYTHON) flow/eco/splice.py --held $(ECO)/$(1)/work/unrouted.def --routed $(ECO)/$(1)/work/routed_scratch.def \
		--start $(2)/final/$(1).def --touched $(ECO)/$(1)/work/touched.txt --out $(ECO)/$(1)/work/spliced.def
	@$(STAGE) --name eco-finish-$(1) --stamp $(ECO)/$(1)/final/.stamp --log $(ECO)/$(1)/logs/finish.log \
		--inputs $(ECO)/$(1)/work/spliced.def $(ECO_STAGE_FILES) $(6) $(4) \
		--outputs $(ECO)/$(1)/final/$(1).odb $(ECO)/$(1)/final/$(1).def $(ECO)/$(1)/final/$(1).v \
		$(foreach corner,slow typical fast,$(ECO)/$(1)/final/$(1)_$(corner).spef) \
		-- env $(3) LEVEL_STAGES=$(6) "FLOW_CORNERS=slow fast" ECO_OUT=$(ECO)/$(1) ECO_DEF=$(ECO)/$(1)/work/spliced.def \
		$(call layout,flow/eco/finish.tcl)
	@head -3 $(ECO)/$(1)/reports/final_timing.rpt | tail -2
endef

.PHONY: eco-engine eco-engine-final eco-top eco-top-final eco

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

# Spare groups within reach of every logic cell of each ECO'd level
SPARE_REACH ?= 25
ECO_TOP := $(ECO)/pyr_top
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

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
