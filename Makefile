# Melton-PYR flow

include tools/tools.mk

SHELL := /bin/bash
PYTHON ?= python3
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff

BUILD  := build
KIT    := $(BUILD)/kit
ENGINE ?= $(BUILD)/pyr_engine
TOP    ?= $(BUILD)/pyr_top
STAGE  := $(PYTHON) flow/common/stamp.py
-include flow/checks.mk
-include flow/drop.mk
-include flow/eco.mk
-include flow/metal.mk
-include flow/mutants.mk
-include flow/grade.mk
-include flow/grade_wr.mk
-include flow/lp.mk
-include flow/survivor.mk
-include flow/dual.mk
-include flow/dual_checks.mk
-include flow/dual_handoff.mk
-include flow/dual_survivors.mk
-include flow/dual_bench.mk
-include flow/dual_wr.mk
-include flow/write_bench.mk
-include flow/xtalk.mk
-include flow/calibrate.mk
-include flow/si.mk
-include flow/merged.mk
-include flow/hold.mk
-include flow/tree.mk
-include flow/release.mk
-include flow/bench_period.mk

# Sources as each level's design description lists them
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
ENGINE_RTL ?= $(call design_files,pyr_engine)
TOP_RTL    ?= $(call design_files,pyr_top)
ENGINE_SDC ?= constraints/pyr_engine/func.sdc
TOP_SDC    ?= constraints/pyr_top/func.sdc
# the constraints that the top's repair on global routes meets, which may add margins to the delivered ones
TOP_REPAIR_SDC ?= $(TOP_SDC)

# Stages that time under the router's aim get its hook, the finish stage one that ends it, and the views one
# that sees it ended; a level with a repair on its routes finishes from that stage's database
STAGE_AIM  ?=
FINISH_AIM ?=
VIEWS_AIM  ?=
ENGINE_ROUTED       ?= $(ENGINE)/routed.odb
ENGINE_ROUTED_STAGE ?= route-engine
TOP_ROUTED          ?= $(TOP)/routed.odb
TOP_ROUTED_STAGE    ?= route-top

# Settings that every layout stage reads
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) PNR_THREADS=$(PNR_THREADS) FLOW_DIR=flow $(LAYOUT_EXTRA)
FLOW_COMMON := flow/common/setup.tcl flow/common/checks.tcl flow/common/threshold.tcl $(LAYOUT_EXTRA_INPUTS)
# Settings of each level by stage; a speed grade gives files of its own
ENGINE_SETTINGS ?= flow/pyr_engine/floorplan.toml
ENGINE_STAGES   ?= flow/pyr_engine/stages.toml
TOP_SETTINGS    ?= flow/pyr_top/floorplan.toml
TOP_STAGES      ?= flow/pyr_top/stages.toml
ENGINE_INCLUDE  ?= rtl/common rtl/engine
TOP_INCLUDE     ?= rtl/common rtl/engine rtl/top
ENGINE_ENV = $(LAYOUT_ENV) LEVEL_BUILD=$(ENGINE) LEVEL_SETTINGS=$(ENGINE_SETTINGS) \
	LEVEL_FLOW=flow/pyr_engine DESIGN=pyr_engine SDC=$(ENGINE_SDC) NETLIST=$(ENGINE)/synth/pyr_engine.v
# The top is laid out on the routed engine's views; CI takes the placed engine's
ENGINE_VIEW_DIR ?= $(ENGINE)/final/views
ENGINE_VIEW_TARGET = $(if $(filter $(ENGINE)/views,$(ENGINE_VIEW_DIR)),views-engine,final-views-engine)
TOP_ENV = $(LAYOUT_ENV) LEVEL_BUILD=$(TOP) LEVEL_SETTINGS=$(TOP_SETTINGS) \
	LEVEL_FLOW=flow/pyr_top DESIGN=pyr_top SDC=$(TOP_SDC) NETLIST=$(TOP)/synth/pyr_top.v \
	ENGINE_LEF=$(ENGINE_VIEW_DIR)/pyr_engine.lef BLOCK_LEFS=$(ENGINE_VIEW_DIR)/pyr_engine.lef \
	BLOCK_LIBS=$(ENGINE_VIEW_DIR)/pyr_engine_CORNER.lib

.PHONY: all kit synth-engine synth-top floorplan-engine place-engine views-engine floorplan-top place-top \
	clock-engine route-engine finish-engine gds-engine final-views-engine \
	clock-top route-top finish-top gds-top final-views-top routed-pictures signoff disk-space signoff-release-1.1 signoff-release-1.3 signoff-engine signoff-top handoff \
	engine top pictures eqcheck check-floorplan check-floorplan-fails check-withdrawn check-withdrawn-fails \
	check-withdrawn-link check-stages-fail eqcheck-fails feed-points check-feed-points check-feed-points-fails \
	log-excerpts early ci clean

# Every final layout of the releases that stand, each held to its record by make signoff
all: release-1.3-layouts release-1.4-layouts release-1.5-layouts dual-top si-top dual-wr-top grade-wr-top

# Kit copy without the withdrawn macro
kit:
	@$(STAGE) --name kit --stamp $(KIT)/.stamp --inputs flow/common/kit.py --outputs $(KIT)/MANIFEST \
		-- $(PYTHON) flow/common/kit.py --out $(KIT)

# Synthesis of each level; the top keeps the engine as a black box
synth-engine: kit
	@$(STAGE) --name synth-engine --stamp $(ENGINE)/synth/.stamp --log $(ENGINE)/synth/synth.log \
		--inputs $(SYNTH_SCRIPT) $(ENGINE_RTL) $(ENGINE_SDC) $(KIT)/MANIFEST --outputs $(ENGINE)/synth/pyr_engine.v \
		-- $(call synthesize,pyr_engine,$(ENGINE)/synth,$(ENGINE_RTL),$(ENGINE_SDC),,$(ENGINE_INCLUDE))

synth-top: kit
	@$(STAGE) --name synth-top --stamp $(TOP)/synth/.stamp --log $(TOP)/synth/synth.log \
		--inputs $(SYNTH_SCRIPT) $(TOP_RTL) $(TOP_SDC) $(KIT)/MANIFEST --outputs $(TOP)/synth/pyr_top.v \
		-- $(call synthesize,pyr_top,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC),pyr_engine,$(TOP_INCLUDE))

# Engine layout through placement, and its views
floorplan-engine: synth-engine
	@$(STAGE) --name floorplan-engine --stamp $(ENGINE)/.floorplan.stamp --log $(ENGINE)/logs/floorplan.log \
		--inputs $(ENGINE)/synth/pyr_engine.v $(ENGINE_SDC) $(FLOW_COMMON) flow/common/floorplan.tcl \
		flow/common/floorplan.py flow/common/scan_swap.tcl $(ENGINE_SETTINGS) flow/pyr_engine/pdn.tcl flow/common/rails.tcl \
		--outputs $(ENGINE)/floorplan.odb $(ENGINE)/floorplan.def \
		-- env $(ENGINE_ENV) $(call layout,flow/common/floorplan.tcl)

place-engine: floorplan-engine
	@$(STAGE) --name place-engine --stamp $(ENGINE)/.place.stamp --log $(ENGINE)/logs/place.log \
		--inputs $(ENGINE)/floorplan.odb $(ENGINE_SDC) $(FLOW_COMMON) flow/common/place.tcl \
		flow/common/scan_stitch.tcl flow/common/enable_tree.tcl flow/common/timing_report.tcl $(ENGINE_SETTINGS) \
		--outputs $(ENGINE)/placed.odb $(ENGINE)/placed.def $(ENGINE)/scan_chains.tsv \
		-- env $(ENGINE_ENV) $(STAGE_AIM) $(call layout,flow/common/place.tcl)
	@cat $(ENGINE)/reports/placed_timing.rpt | head -4


views-engine: place-engine
	@mkdir -p $(ENGINE)/views
	@$(PYTHON) flow/common/strip_sdc.py $(ENGINE_SDC) $(ENGINE)/views/func_views.sdc
	@for corner in slow typical fast; do \
		$(STAGE) --name views-engine-$$corner --stamp $(ENGINE)/views/.$$corner.stamp \
			--log $(ENGINE)/logs/views_$$corner.log \
			--inputs $(ENGINE)/placed.odb $(ENGINE)/views/func_views.sdc flow/common/setup.tcl flow/common/views.tcl \
			--outputs $(ENGINE)/views/pyr_engine_$$corner.lib \
			-- env $(ENGINE_ENV) FLOW_CORNER=$$corner VIEW_SDC=$(ENGINE)/views/func_views.sdc \
			$(call layout,flow/common/views.tcl) || exit 1; \
	done

engine: views-engine

# Engine clock tree, routing and final views, timed at the slow and fast corners
ENGINE_STAGE_ENV = $(ENGINE_ENV) LEVEL_STAGES=$(ENGINE_STAGES) "FLOW_CORNERS=slow fast"
STAGE_COMMON := $(FLOW_COMMON) flow/common/settings.py flow/common/stage_report.tcl

clock-engine: place-engine
	@$(STAGE) --name clock-engine --stamp $(ENGINE)/.clock.stamp --log $(ENGINE)/logs/clock.log \
		--inputs $(ENGINE)/placed.odb $(ENGINE_SDC) $(STAGE_COMMON) flow/common/clock.tcl flow/common/clock_sinks.tcl \
		$(ENGINE_STAGES) --outputs $(ENGINE)/clocked.odb \
		-- env $(ENGINE_STAGE_ENV) $(STAGE_AIM) $(call layout,flow/common/clock.tcl)
	@head -3 $(ENGINE)/reports/clocked_timing.rpt | tail -2

route-engine: clock-engine
	@$(STAGE) --name route-engine --stamp $(ENGINE)/.route.stamp --log $(ENGINE)/logs/route.log \
		--inputs $(ENGINE)/clocked.odb $(ENGINE_SDC) $(STAGE_COMMON) flow/common/route.tcl $(ENGINE_STAGES) \
		--outputs $(ENGINE)/routed.odb \
		-- env $(ENGINE_STAGE_ENV) $(STAGE_AIM) $(call layout,flow/common/route.tcl)
	@head -3 $(ENGINE)/reports/repaired_timing.rpt | tail -2

finish-engine: $(ENGINE_ROUTED_STAGE)
	@$(STAGE) --name finish-engine --stamp $(ENGINE)/.finish.stamp --log $(ENGINE)/logs/finish.log \
		--inputs $(ENGINE_ROUTED) $(ENGINE_SDC) $(STAGE_COMMON) flow/common/finish.tcl $(ENGINE_STAGES) \
		--outputs $(ENGINE)/final/pyr_engine.odb $(ENGINE)/final/pyr_engine.def $(ENGINE)/final/pyr_engine.v \
		$(foreach corner,slow typical fast,$(ENGINE)/final/pyr_engine_$(corner).spef) \
		-- env $(ENGINE_STAGE_ENV) FINISH_DB=$(ENGINE_ROUTED) $(FINISH_AIM) $(call layout,flow/common/finish.tcl)
	@head -3 $(ENGINE)/reports/final_timing.rpt | tail -2

# GDS in KLayout with the platform's layer map: $(call merge_gds,DEF,GDS,CELL_GDS,BLOCK_LEFS)
KLAYOUT ?= klayout
merge_gds = env PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) GDS_DEF=$(1) GDS_OUT=$(2) GDS_CELLS="$(3)" \
	GDS_BLOCK_LEFS="$(4)" $(GDS_EXTRA) $(KLAYOUT) -zz -r flow/common/gds.py

# GDS of the kit's cells, with the macros' layouts merged in and the pin shapes drawn
ENGINE_GDS_FILES ?= $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
gds-engine: finish-engine
	@$(STAGE) --name gds-engine --stamp $(ENGINE)/.gds.stamp --log $(ENGINE)/logs/gds.log \
		--inputs $(ENGINE)/final/pyr_engine.def flow/common/gds.py $(KIT)/MANIFEST --outputs $(ENGINE)/final/pyr_engine.gds \
		-- $(call merge_gds,$(ENGINE)/final/pyr_engine.def,$(ENGINE)/final/pyr_engine.gds,$(ENGINE_GDS_FILES),)

# Views of the routed engine, each corner in a session of its own, for the top and the hand-off
ENGINE_FINAL_VIEWS := $(ENGINE)/final/views
final-views-engine: finish-engine
	@mkdir -p $(ENGINE_FINAL_VIEWS)
	@$(PYTHON) flow/common/strip_sdc.py $(ENGINE_SDC) $(ENGINE_FINAL_VIEWS)/func_views.sdc
	@for corner in slow typical fast; do \
		$(STAGE) --name final-views-engine-$$corner --stamp $(ENGINE_FINAL_VIEWS)/.$$corner.stamp \
			--log $(ENGINE)/logs/final_views_$$corner.log \
			--inputs $(ENGINE)/final/pyr_engine.odb $(ENGINE)/final/pyr_engine_$$corner.spef \
			$(ENGINE_FINAL_VIEWS)/func_views.sdc flow/common/setup.tcl flow/common/views.tcl \
			--outputs $(ENGINE_FINAL_VIEWS)/pyr_engine_$$corner.lib \
			-- env $(ENGINE_ENV) $(VIEWS_AIM) FLOW_CORNER=$$corner VIEW_SDC=$(ENGINE_FINAL_VIEWS)/func_views.sdc \
			VIEW_DB=$(ENGINE)/final/pyr_engine.odb VIEW_SPEF=$(ENGINE)/final/pyr_engine_$$corner.spef \
			VIEW_DIR=$(ENGINE_FINAL_VIEWS) $(call layout,flow/common/views.tcl) || exit 1; \
	done

engine-final: gds-engine final-views-engine

# Top layout on the engine's views
floorplan-top: synth-top $(ENGINE_VIEW_TARGET)
	@$(STAGE) --name floorplan-top --stamp $(TOP)/.floorplan.stamp --log $(TOP)/logs/floorplan.log \
		--inputs $(TOP)/synth/pyr_top.v $(TOP_SDC) $(FLOW_COMMON) flow/common/floorplan.tcl flow/common/floorplan.py \
		flow/common/scan_swap.tcl $(TOP_SETTINGS) flow/pyr_top/pdn.tcl flow/common/rails.tcl \
		$(ENGINE_VIEW_DIR)/pyr_engine.lef $(ENGINE_VIEW_DIR)/pyr_engine_slow.lib \
		--outputs $(TOP)/floorplan.odb $(TOP)/floorplan.def \
		-- env $(TOP_ENV) $(call layout,flow/common/floorplan.tcl)

place-top: floorplan-top
	@$(STAGE) --name place-top --stamp $(TOP)/.place.stamp --log $(TOP)/logs/place.log \
		--inputs $(TOP)/floorplan.odb $(TOP_SDC) $(FLOW_COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/enable_tree.tcl \
		flow/common/timing_report.tcl $(TOP_SETTINGS) $(ENGINE_VIEW_DIR)/pyr_engine_slow.lib \
		--outputs $(TOP)/placed.odb $(TOP)/placed.def $(TOP)/scan_chains.tsv \
		-- env $(TOP_ENV) $(STAGE_AIM) $(call layout,flow/common/place.tcl)
	@cat $(TOP)/reports/placed_timing.rpt | head -4

top: place-top

# Top clock trunk and trees, routing and final views, on the engine's slow and fast views
TOP_STAGE_ENV = $(TOP_ENV) LEVEL_STAGES=$(TOP_STAGES) "FLOW_CORNERS=slow fast"
TOP_VIEW_INPUTS = $(foreach corner,slow fast,$(ENGINE_VIEW_DIR)/pyr_engine_$(corner).lib)

clock-top: place-top
	@$(STAGE) --name clock-top --stamp $(TOP)/.clock.stamp --log $(TOP)/logs/clock.log \
		--inputs $(TOP)/placed.odb $(TOP_SDC) $(STAGE_COMMON) flow/common/clock.tcl flow/common/clock_sinks.tcl \
		flow/pyr_top/trunk.tcl $(TOP_STAGES) $(TOP_VIEW_INPUTS) --outputs $(TOP)/clocked.odb \
		-- env $(TOP_STAGE_ENV) $(STAGE_AIM) $(call layout,flow/common/clock.tcl)
	@head -3 $(TOP)/reports/clocked_timing.rpt | tail -2

route-top: clock-top
	@$(STAGE) --name route-top --stamp $(TOP)/.route.stamp --log $(TOP)/logs/route.log \
		--inputs $(TOP)/clocked.odb $(TOP_SDC) $(TOP_REPAIR_SDC) $(STAGE_COMMON) flow/common/route.tcl $(TOP_STAGES) \
		$(TOP_VIEW_INPUTS) --outputs $(TOP)/routed.odb \
		-- env $(TOP_STAGE_ENV) REPAIR_SDC=$(TOP_REPAIR_SDC) $(STAGE_AIM) $(call layout,flow/common/route.tcl)
	@head -3 $(TOP)/reports/repaired_timing.rpt | tail -2

finish-top: $(TOP_ROUTED_STAGE)
	@$(STAGE) --name finish-top --stamp $(TOP)/.finish.stamp --log $(TOP)/logs/finish.log \
		--inputs $(TOP_ROUTED) $(TOP_SDC) $(STAGE_COMMON) flow/common/finish.tcl $(TOP_STAGES) \
		$(TOP_VIEW_INPUTS) --outputs $(TOP)/final/pyr_top.odb $(TOP)/final/pyr_top.def $(TOP)/final/pyr_top.v \
		$(foreach corner,slow typical fast,$(TOP)/final/pyr_top_$(corner).spef) \
		-- env $(TOP_STAGE_ENV) FINISH_DB=$(TOP_ROUTED) $(FINISH_AIM) $(call layout,flow/common/finish.tcl)
	@head -3 $(TOP)/reports/final_timing.rpt | tail -2

# The engine's GDS as its own layout gives it; a top on delivered views takes the delivered GDS
ENGINE_GDS ?= $(ENGINE)/final/pyr_engine.gds
TOP_ENGINE_GDS_TARGET ?= gds-engine
gds-top: finish-top $(TOP_ENGINE_GDS_TARGET)
	@$(STAGE) --name gds-top --stamp $(TOP)/.gds.stamp --log $(TOP)/logs/gds.log \
		--inputs $(TOP)/final/pyr_top.def $(ENGINE_GDS) $(ENGINE_VIEW_DIR)/pyr_engine.lef flow/common/gds.py \
		$(KIT)/MANIFEST --outputs $(TOP)/final/pyr_top.gds \
		-- $(call merge_gds,$(TOP)/final/pyr_top.def,$(TOP)/final/pyr_top.gds,$(ENGINE_GDS_FILES) $(ENGINE_GDS),$(ENGINE_VIEW_DIR)/pyr_engine.lef)

TOP_FINAL_VIEWS := $(TOP)/final/views
final-views-top: finish-top
	@mkdir -p $(TOP_FINAL_VIEWS)
	@$(PYTHON) flow/common/strip_sdc.py $(TOP_SDC) $(TOP_FINAL_VIEWS)/func_views.sdc
	@for corner in slow typical fast; do \
		$(STAGE) --name final-views-top-$$corner --stamp $(TOP_FINAL_VIEWS)/.$$corner.stamp \
			--log $(TOP)/logs/final_views_$$corner.log \
			--inputs $(TOP)/final/pyr_top.odb $(TOP)/final/pyr_top_$$corner.spef $(ENGINE_VIEW_DIR)/pyr_engine_$$corner.lib \
			$(TOP_FINAL_VIEWS)/func_views.sdc flow/common/setup.tcl flow/common/views.tcl \
			--outputs $(TOP_FINAL_VIEWS)/pyr_top_$$corner.lib \
			-- env $(TOP_ENV) $(VIEWS_AIM) FLOW_CORNER=$$corner VIEW_SDC=$(TOP_FINAL_VIEWS)/func_views.sdc \
			VIEW_DB=$(TOP)/final/pyr_top.odb VIEW_SPEF=$(TOP)/final/pyr_top_$$corner.spef \
			VIEW_DIR=$(TOP_FINAL_VIEWS) $(call layout,flow/common/views.tcl) || exit 1; \
	done

top-final: gds-top final-views-top

# Whole sign-off of both levels from a clean checkout, then the project's own checks
SIGNOFF_JOBS ?= 4
signoff-engine: engine-final
	signoff run signoff/pyr_engine.toml

signoff-top: top-final signoff-engine
	signoff run signoff/pyr_top.toml -j $(SIGNOFF_JOBS)

# Release 1.1's own sign-off, on its layouts as make builds them
signoff-release-1.1: signoff-engine signoff-top
	@$(MAKE) --no-print-directory own-checks

# Release 1.7: the free disk space, then the layouts of releases 1.1 to 1.6 rebuilt and held to their recorded
# digests before any sign-off, the new levels laid out and handed off, and every level of releases 1.3 to 1.7
# signed off side by side, each in its own folder: the engines first, since a top's levels check reads its
# engine's report, then the tops three at a time. The own checks of each release follow, with the new levels'
# coupled estimate, noise screen and merged block, and the write channel bench. Release 1.2's own sign-off is
# make signoff-release-1.2, release 1.1's make signoff-release-1.1
SIGNOFF_ENGINES := pyr_engine_eco pyr_engine_1150 pyr_engine_lp pyr_engine_si
SIGNOFF_TOPS    := pyr_top_metal pyr_top_1150 pyr_top_lp pyr_top_dual pyr_top_si pyr_top_dual_wr pyr_top_1150_wr
SIGNOFF_ENGINES_AT_ONCE ?= 4
SIGNOFF_TOPS_AT_ONCE ?= 3
side_by_side = $(PYTHON) flow/release/side_by_side.py --jobs $(1) --logs $(BUILD)/signoff/logs \
	$(foreach level,$(2),--name $(level) --command "signoff run signoff/$(level).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(level)")
.PHONY: signoff-levels
signoff: disk-space
	@$(MAKE) --no-print-directory release-1.3-identity
	@$(MAKE) --no-print-directory release-1.4-identity
	@$(MAKE) --no-print-directory release-1.5-identity
	@$(MAKE) --no-print-directory grade-pins
	@$(MAKE) --no-print-directory release-1.6-identity
	@$(MAKE) --no-print-directory si-handoff
	@$(MAKE) --no-print-directory dual-wr-top grade-wr-top
	@$(MAKE) --no-print-directory signoff-levels
	@$(MAKE) --no-print-directory signoff-checks

# The own checks of every release, the power splits and the derivative's hand-off, on the sign-offs as they stand
.PHONY: signoff-checks
signoff-checks:
	@$(MAKE) --no-print-directory metal-own-checks
	@$(MAKE) --no-print-directory grade-own-checks
	@$(MAKE) --no-print-directory lp-own-checks
	@$(MAKE) --no-print-directory lp-power
	@$(MAKE) --no-print-directory dual-own-checks
	@$(MAKE) --no-print-directory dual-power
	@$(MAKE) --no-print-directory dual-handoff dual-handoff-fails
	@$(MAKE) --no-print-directory si-own-checks
	@$(MAKE) --no-print-directory si-power
	@$(MAKE) --no-print-directory si-handoff-fails si-views-aim-fails
	@$(MAKE) --no-print-directory write-bench write-bench-fails write-bench-all write-bench-grade
	@$(MAKE) --no-print-directory dual-wr-own-checks
	@$(MAKE) --no-print-directory dual-wr-power
	@$(MAKE) --no-print-directory dual-wr-handoff
	@$(MAKE) --no-print-directory grade-wr-own-checks
	@$(MAKE) --no-print-directory grade-wr-handoff

# Sign-off of every level of releases 1.3 to 1.7 on the layouts as they stand
signoff-levels:
	@$(call side_by_side,$(SIGNOFF_ENGINES_AT_ONCE),$(SIGNOFF_ENGINES))
	@$(call side_by_side,$(SIGNOFF_TOPS_AT_ONCE),$(SIGNOFF_TOPS))

# A release run writes about 25 GB under build/ and stopped once on a full disk
RELEASE_FREE_GB ?= 40
disk-space:
	@free=$$(df -P -k $(BUILD)/ | awk 'NR == 2 {print int($$4 / 1048576)}'); \
	if [ -z "$$free" ] || [ $$free -lt $(RELEASE_FREE_GB) ]; then \
		echo "disk-space: $${free:-no} GB free under $(BUILD), $(RELEASE_FREE_GB) GB needed"; exit 1; \
	else echo "disk-space: $$free GB free under $(BUILD)"; fi

signoff-release-1.3: metal-signoff

# Views of both levels for integration
include flow/handoff.mk

# Pictures of the placed levels
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT)

pictures: place-top
	@mkdir -p doc/images
	@$(STAGE) --name picture-engine --stamp $(ENGINE)/.picture.stamp --log $(ENGINE)/logs/picture.log \
		--inputs $(ENGINE)/placed.def flow/common/picture.tcl --outputs doc/images/pyr_engine_placed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(ENGINE)/placed.def PICTURE=doc/images/pyr_engine_placed.png \
		PICTURE_WIDTH=480 openroad -no_init -exit flow/common/picture.tcl
	@$(STAGE) --name picture-top --stamp $(TOP)/.picture.stamp --log $(TOP)/logs/picture.log \
		--inputs $(TOP)/placed.def $(ENGINE_VIEW_DIR)/pyr_engine.lef flow/common/picture.tcl \
		--outputs doc/images/pyr_top_placed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(TOP)/placed.def PICTURE=doc/images/pyr_top_placed.png \
		BLOCK_LEFS=$(ENGINE_VIEW_DIR)/pyr_engine.lef PICTURE_WIDTH=800 openroad -no_init -exit flow/common/picture.tcl

# Pictures of the routed levels
routed-pictures: gds-engine gds-top
	@$(STAGE) --name picture-engine-routed --stamp $(ENGINE)/.picture_routed.stamp --log $(ENGINE)/logs/picture_routed.log \
		--inputs $(ENGINE)/final/pyr_engine.def flow/common/picture.tcl --outputs doc/images/pyr_engine_routed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(ENGINE)/final/pyr_engine.def PICTURE=doc/images/pyr_engine_routed.png \
		PICTURE_WIDTH=480 openroad -no_init -exit flow/common/picture.tcl
	@$(STAGE) --name picture-top-routed --stamp $(TOP)/.picture_routed.stamp --log $(TOP)/logs/picture_routed.log \
		--inputs $(TOP)/final/pyr_top.def $(ENGINE_VIEW_DIR)/pyr_engine.lef flow/common/picture.tcl \
		--outputs doc/images/pyr_top_routed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(TOP)/final/pyr_top.def PICTURE=doc/images/pyr_top_routed.png \
		BLOCK_LEFS=$(ENGINE_VIEW_DIR)/pyr_engine.lef PICTURE_WIDTH=800 openroad -no_init -exit flow/common/picture.tcl

# Equivalence of the placed, stitched engine with its RTL in functional mode
eqcheck: place-engine
	@$(STAGE) --name eqcheck --stamp $(ENGINE)/.eqcheck.stamp --log $(ENGINE)/logs/eqcheck.log \
		--inputs $(ENGINE)/placed.v $(ENGINE_RTL) $(EQCHECK_SCRIPT) $(KIT)/MANIFEST \
		-- $(equivalence) --top pyr_engine --netlist $(ENGINE)/placed.v --work $(ENGINE)/eqcheck \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(ENGINE)/synth/stages --rtl $(ENGINE_RTL)

# A netlist with one wrong gate must fail the proof
# the gate that the broken copy changes: the first of its kinds, or with --at-register one that a register takes
BREAK_OPTIONS ?=
eqcheck-fails: place-engine
	@mkdir -p $(BUILD)/checks
	$(PYTHON) flow/common/break_netlist.py $(BREAK_OPTIONS) $(ENGINE)/placed.v $(BUILD)/checks/broken_engine.v
	@$(equivalence) --top pyr_engine --netlist $(BUILD)/checks/broken_engine.v --work $(BUILD)/checks/eqcheck \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(ENGINE)/synth/stages --rtl $(ENGINE_RTL) \
		> $(BUILD)/checks/eqcheck.log 2>&1; status=$$?; tail -1 $(BUILD)/checks/eqcheck.log; \
	if [ $$status -eq 1 ]; then echo "eqcheck-fails: the broken netlist failed as it must"; \
	else echo "eqcheck-fails: MISS, exit $$status"; exit 1; fi

# Floorplan and scan targets, and a broken copy that must fail them
FLOORPLAN_SETTINGS = --engine-settings $(ENGINE_SETTINGS) --top-settings $(TOP_SETTINGS)
check-floorplan:
	$(PYTHON) flow/check_floorplan.py --engine $(ENGINE) --top $(TOP) --engine-views $(ENGINE_VIEW_DIR) $(FLOORPLAN_SETTINGS)

check-floorplan-fails:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) flow/common/break_floorplan.py $(ENGINE) $(TOP) $(BUILD)/checks/broken
	@if $(PYTHON) flow/check_floorplan.py --engine $(BUILD)/checks/broken/pyr_engine --top $(BUILD)/checks/broken/pyr_top \
		$(FLOORPLAN_SETTINGS) > $(BUILD)/checks/broken.log 2>&1; then \
		echo "check-floorplan-fails: the broken copy passed"; exit 1; \
	else \
		grep MISS $(BUILD)/checks/broken.log; echo "check-floorplan-fails: the broken copy failed as it must"; \
	fi

# The stage checks stop on a broken copy of the placed engine
check-stages-fail: place-engine
	@mkdir -p $(BUILD)/checks
	env $(ENGINE_ENV) BROKEN_DIR=$(BUILD)/checks/stages UNTIMED_PORT=band_out_last \
		$(call layout,flow/common/checks_fail.tcl) > $(BUILD)/checks/stages.log 2>&1 \
		|| { tail -20 $(BUILD)/checks/stages.log; exit 1; }
	@grep "^checks_fail" $(BUILD)/checks/stages.log

# No netlist of the flow names the withdrawn macro, and the kit refuses to link it
FLOW_NETLISTS = $(wildcard $(ENGINE)/synth/pyr_engine.v $(ENGINE)/placed.v $(ENGINE)/*.def \
	$(TOP)/synth/pyr_top.v $(TOP)/placed.v $(TOP)/*.def)

check-withdrawn:
	$(PYTHON) flow/common/withdrawn.py scan $(FLOW_NETLISTS)

check-withdrawn-fails:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) flow/common/withdrawn.py probe $(BUILD)/checks/withdrawn_probe.v
	@if $(PYTHON) flow/common/withdrawn.py scan $(BUILD)/checks/withdrawn_probe.v; then \
		echo "check-withdrawn-fails: the probe passed"; exit 1; \
	else \
		echo "check-withdrawn-fails: the probe failed as it must"; \
	fi

check-withdrawn-link: kit
	@mkdir -p $(BUILD)/checks
	$(PYTHON) flow/common/withdrawn.py probe $(BUILD)/checks/withdrawn_probe.v
	@if env $(LAYOUT_ENV) PROBE=$(BUILD)/checks/withdrawn_probe.v $(call layout,flow/common/link_probe.tcl) \
		> $(BUILD)/checks/link_probe.log 2>&1; then \
		echo "check-withdrawn-link: the kit linked the withdrawn macro"; exit 1; \
	elif grep -q "$(WITHDRAWN_LINK_MESSAGE)" $(BUILD)/checks/link_probe.log; then \
		grep "$(WITHDRAWN_LINK_MESSAGE)" $(BUILD)/checks/link_probe.log; \
		echo "check-withdrawn-link: the link failed as it must"; \
	else \
		tail -5 $(BUILD)/checks/link_probe.log; echo "check-withdrawn-link: the link failed for another reason"; exit 1; \
	fi

# Feed points of the top's drop solve, generated from its bumps; the committed list must match
FEED_POINTS ?= signoff/pyr_top.feeds.toml
FEED_BUMPS  ?= flow/pyr_top/bumps.toml
feed-points:
	$(PYTHON) flow/pyr_top/feed_points.py $(FEED_BUMPS) --out $(FEED_POINTS)

check-feed-points:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) flow/pyr_top/feed_points.py $(FEED_BUMPS) --out $(BUILD)/checks/feeds.toml
	@if diff -q $(BUILD)/checks/feeds.toml $(FEED_POINTS) > /dev/null; then \
		echo "check-feed-points: $(FEED_POINTS) matches its bumps"; \
	else echo "check-feed-points: $(FEED_POINTS) differs from what $(FEED_BUMPS) gives; run make feed-points"; exit 1; fi

# Bumps with the rails swapped must give another list
check-feed-points-fails:
	@mkdir -p $(BUILD)/checks
	@sed 's/^rails = \["VDD", "VSS"\]/rails = ["VSS", "VDD"]/' $(FEED_BUMPS) > $(BUILD)/checks/bumps_moved.toml
	@$(PYTHON) flow/pyr_top/feed_points.py $(BUILD)/checks/bumps_moved.toml --out $(BUILD)/checks/feeds_moved.toml
	@if diff -q $(BUILD)/checks/feeds_moved.toml $(FEED_POINTS) > /dev/null; then \
		echo "check-feed-points-fails: the moved bumps gave the committed list"; exit 1; \
	else echo "check-feed-points-fails: the moved bumps gave another list, as they must"; fi

# Short excerpts of the stage logs, kept beside the tools
log-excerpts:
	$(PYTHON) tools/excerpts.py $(BUILD) tools/logs

# Constraints and taps of both levels before routing
early: place-engine place-top
	signoff run signoff/pyr_engine.toml --early $(ENGINE)/placed.def
	signoff run signoff/pyr_top.toml --early $(TOP)/placed.def -D engine_views=$(ENGINE_VIEW_DIR)

# What CI runs, from an empty build folder; every step runs, and any failure fails the whole. The derivative's top
# with the write master's mend takes the coverage and mutant slots of the part's top, whose layout make signoff holds
# by its digests, and the released derivative keeps the placement slot; the part's top keeps its lock, design and
# bench, and an early check on its synthesized netlist. The benches of release 1.3's top and the grade, and the
# engine's coverage and mutants, whose RTL no later release changes (release 1.2's engine signs off the same RTL),
# run in make signoff's whole sign-offs; their lock and design checks stay here, as do those of releases 1.1 and 1.2
CI_DUAL = DUAL_ENGINE_VIEWS=$(LP_ENGINE)/views
# Sign-off jobs of a CI step: the derivative top's coverage and mutants are most of CI's time, and run side by side
CI_JOBS ?= 8
CI_STEPS := \
	"signoff run signoff/pyr_engine.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/ci/pyr_engine" \
	"signoff run signoff/pyr_top.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top" \
	"signoff run signoff/pyr_engine_256x32.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/ci/pyr_engine_256x32" \
	"$(MAKE) --no-print-directory eco-sources" \
	"signoff run signoff/pyr_top_eco.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top_eco" \
	"$(MAKE) --no-print-directory metal-sources" \
	"signoff run signoff/pyr_top_metal.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top_metal" \
	"$(MAKE) --no-print-directory grade-sources" \
	"signoff run signoff/pyr_engine_1150.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/ci/pyr_engine_1150" \
	"signoff run signoff/pyr_top_1150.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top_1150" \
	"$(MAKE) --no-print-directory lp-sources" \
	"signoff run signoff/pyr_engine_lp.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/ci/pyr_engine_lp" \
	"signoff run signoff/pyr_top_lp.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top_lp" \
	"$(MAKE) --no-print-directory dual-sources" \
	"signoff run signoff/pyr_top_dual.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top_dual" \
	"$(MAKE) --no-print-directory dual-wr-on-dual-sources" \
	"signoff run signoff/pyr_top_dual_wr.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top_dual_wr" \
	"$(MAKE) --no-print-directory write-bench write-bench-fails write-bench-grade" \
	"$(MAKE) --no-print-directory grade-wr-on-grade-sources" \
	"signoff run signoff/pyr_top_1150_wr.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top_1150_wr" \
	"$(MAKE) --no-print-directory dual-cases dual-bench-locked dual-bench-locked-fails" \
	"$(MAKE) --no-print-directory lp-survivor-33 lp-survivor-33-fails dual-survivors dual-survivors-fails" \
	"$(MAKE) --no-print-directory lp-gate-check lp-gate-check-fails lp-gate-reset lp-gate-reset-fails" \
	"$(MAKE) --no-print-directory bench-period bench-period-fails" \
	"$(MAKE) --no-print-directory check-withdrawn-link check-withdrawn-fails" \
	"$(MAKE) --no-print-directory on-lp-place-engine" \
	"$(MAKE) --no-print-directory on-lp-check-stages-fail" \
	"$(MAKE) --no-print-directory on-lp-eqcheck" \
	"$(MAKE) --no-print-directory on-lp-eqcheck-fails" \
	"$(MAKE) --no-print-directory on-dual-place-top $(CI_DUAL)" \
	"signoff run signoff/pyr_engine_lp.toml --early $(LP_ENGINE)/placed.def --out $(BUILD)/early/pyr_engine_lp" \
	"$(MAKE) --no-print-directory on-lp-synth-top" \
	"signoff run signoff/pyr_top_lp.toml --early $(LP_TOP)/synth/pyr_top.v -D engine_views=$(LP_ENGINE)/views --out $(BUILD)/early/pyr_top_lp" \
	"signoff run signoff/pyr_top_dual.toml --early $(DUAL_TOP)/placed.def -D engine_views=$(LP_ENGINE)/views --out $(BUILD)/early/pyr_top_dual" \
	"signoff run signoff/pyr_engine_si.toml --only lock,design -j $(CI_JOBS) --out $(BUILD)/ci/pyr_engine_si" \
	"$(MAKE) --no-print-directory si-sources" \
	"signoff run signoff/pyr_top_si.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/ci/pyr_top_si" \
	"$(MAKE) --no-print-directory on-si-place-engine" \
	"signoff run signoff/pyr_engine_si.toml --early $(SI_ENGINE)/placed.def --out $(BUILD)/early/pyr_engine_si" \
	"$(MAKE) --no-print-directory on-si-synth-top" \
	"signoff run signoff/pyr_top_si.toml --early $(SI_TOP)/synth/pyr_top.v -D engine_views=$(LP_ENGINE)/views --out $(BUILD)/early/pyr_top_si" \
	"$(MAKE) --no-print-directory dual-check-utilization dual-check-utilization-fails $(CI_DUAL)" \
	"$(MAKE) --no-print-directory dual-check-channels dual-check-channels-fails $(CI_DUAL)" \
	"$(MAKE) --no-print-directory dual-check-slvt-share dual-check-slvt-share-fails $(CI_DUAL)" \
	"$(MAKE) --no-print-directory dual-check-dual-reset-x dual-check-dual-reset-x-fails $(CI_DUAL)" \
	"$(MAKE) --no-print-directory dual-check-scan-shift dual-check-scan-shift-fails $(CI_DUAL)" \
	"$(MAKE) --no-print-directory dual-check-dual-die-aspect dual-check-dual-die-aspect-fails $(CI_DUAL)" \
	"$(MAKE) --no-print-directory check-floorplan-dual-placed $(CI_DUAL)" \
	"$(MAKE) --no-print-directory check-floorplan-dual-fails $(CI_DUAL)" \
	"$(MAKE) --no-print-directory on-lp-check-withdrawn" \
	"$(MAKE) --no-print-directory check-feed-points check-feed-points-fails" \
	"$(MAKE) --no-print-directory check-feed-points check-feed-points-fails FEED_POINTS=signoff/pyr_top_dual.feeds.toml FEED_BUMPS=flow/pyr_top_dual/bumps.toml" \
	"$(PYTHON) -m pytest -q model"

# CI lays out the derivative's top on the placed part engine's views, so that it needs no routed engine
ci: export ENGINE_VIEW_DIR := $(LP_ENGINE)/views
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; start=$$(date +%s); \
		if eval "$$step"; then passed=$$((passed + 1)); echo "ci: ok after $$(( $$(date +%s) - start )) s"; \
		else failed=$$((failed + 1)); echo "ci: FAILED after $$(( $$(date +%s) - start )) s: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(KIT) $(ENGINE) $(TOP) $(BUILD)/checks $(HANDOFF)

.DEFAULT_GOAL := all
