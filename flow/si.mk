# Release 1.7: the part laid out again with crosstalk in every timing step

SI_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SI        := $(BUILD)/si
SI_ENGINE := $(BUILD)/pyr_engine_si
SI_TOP    := $(BUILD)/pyr_top_si
SI_HANDOFF := $(BUILD)/handoff_si
# the new engine as its hand-off delivers it, which the new top reads
SI_ENGINE_VIEWS ?= $(SI_HANDOFF)/pyr_engine
SI_ENGINE_STAGES := flow/pyr_engine_si/stages.toml
SI_TOP_STAGES    := flow/pyr_top_si/stages.toml

# The router's aim comes on with the constraints of every stage that times or repairs, and goes off before the
# final database; the views stop if a database still holds it
SI_AIM_ON    := tools/hooks/aim_on.tcl
SI_AIM_OFF   := tools/hooks/aim_off.tcl
SI_AIM_CHECK := tools/hooks/aim_check.tcl
SI_REPAIR    := tools/hooks/routed_repair.tcl
SI_HOOKS := $(SI_AIM_ON) $(SI_AIM_OFF) $(SI_AIM_CHECK) $(SI_REPAIR)

# The part's sources, floorplans, pins, grid and bumps, with the stages of release 1.7; each level finishes from
# its repair on the routes, and the top takes the engine's delivered views and GDS and builds no engine stage
SI_VARS = ENGINE=$(SI_ENGINE) TOP=$(SI_TOP) \
	"ENGINE_RTL=$(LP_ENGINE_RTL)" "ENGINE_INCLUDE=$(LP_SRC)/rtl/common $(LP_SRC)/rtl/engine" \
	"TOP_RTL=$(LP_TOP_RTL)" "TOP_INCLUDE=$(LP_SRC)/rtl/common $(LP_SRC)/rtl/engine $(LP_SRC)/rtl/top" \
	ENGINE_SETTINGS=flow/pyr_engine_lp/floorplan.toml ENGINE_STAGES=$(SI_ENGINE_STAGES) \
	TOP_SETTINGS=$(LP_TOP_SETTINGS) TOP_STAGES=$(SI_TOP_STAGES) \
	ENGINE_VIEW_DIR=$(SI_ENGINE_VIEWS) ENGINE_VIEW_TARGET=kit \
	TOP_ENGINE_GDS_TARGET=kit ENGINE_GDS=$(SI_ENGINE_VIEWS)/pyr_engine.gds \
	"LAYOUT_EXTRA_INPUTS=flow/common/spares.tcl flow/common/pins_from_def.py flow/pyr_engine_1150/pins.tcl \
	flow/pyr_top_1150/pins.tcl flow/common/macro_gates.tcl $(SI_HOOKS)" LAYOUT_EXTRA= \
	STAGE_AIM=AIM_HOOK=$(SI_AIM_ON) FINISH_AIM=AIM_OFF_HOOK=$(SI_AIM_OFF) VIEWS_AIM=AIM_CHECK_HOOK=$(SI_AIM_CHECK) \
	ENGINE_ROUTED=$(SI_ENGINE)/repaired.odb ENGINE_ROUTED_STAGE=repair-engine \
	TOP_ROUTED=$(SI_TOP)/repaired.odb TOP_ROUTED_STAGE=repair-top ENGINE_REPAIR_SDC=constraints/pyr_engine/repair_si.sdc \
	BREAK_OPTIONS=--at-register "SYNTH_EXTRA=SYNTH_CLOCK_GATE_CELL=$(LP_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) \
	SYNTH_CLOCK_GATE_OPTIONS='$(LP_GATE_OPTIONS)'"
si_make = $(MAKE) --no-print-directory $(1) $(SI_VARS)

# Repair on the routed layout, with the aim on; the stage of any level whose finish reads repaired.odb
.PHONY: repair-engine repair-top
repair-engine: route-engine
	@$(STAGE) --name repair-engine --stamp $(ENGINE)/.repair.stamp --log $(ENGINE)/logs/repair.log \
		--inputs $(ENGINE)/routed.odb $(ENGINE_SDC) $(or $(ENGINE_REPAIR_SDC),$(ENGINE_SDC)) $(STAGE_COMMON) flow/common/routed_repair.tcl $(ENGINE_STAGES) \
		--outputs $(ENGINE)/repaired.odb \
		-- env $(ENGINE_STAGE_ENV) $(STAGE_AIM) REPAIR_SDC=$(or $(ENGINE_REPAIR_SDC),$(ENGINE_SDC)) ROUTED_REPAIR=$(SI_REPAIR) \
		$(call layout,flow/common/routed_repair.tcl)
	@head -3 $(ENGINE)/reports/routed_repair_timing.rpt | tail -2

repair-top: route-top
	@$(STAGE) --name repair-top --stamp $(TOP)/.repair.stamp --log $(TOP)/logs/repair.log \
		--inputs $(TOP)/routed.odb $(TOP_SDC) $(STAGE_COMMON) flow/common/routed_repair.tcl $(TOP_STAGES) \
		$(TOP_VIEW_INPUTS) --outputs $(TOP)/repaired.odb \
		-- env $(TOP_STAGE_ENV) $(STAGE_AIM) ROUTED_REPAIR=$(SI_REPAIR) $(call layout,flow/common/routed_repair.tcl)
	@head -3 $(TOP)/reports/routed_repair_timing.rpt | tail -2

.PHONY: si-engine si-engine-handoff si-top si on-si-%

si-engine: lp-sources
	@$(call si_make,engine-final)

# The engine's hand-off before the top is laid out: views, delivered constraints, port slack, insertion and spares
SI_ENGINE_HANDOFF = $(SI_VARS) HANDOFF=$(SI_HANDOFF) HANDOFF_ROUTING_OBSTRUCTIONS=1 HANDOFF_BUILDS=engine-final \
	HANDOFF_MADE=pyr_engine
si-engine-handoff: si-engine
	@$(MAKE) --no-print-directory handoff-slack-pyr_engine handoff-insertion-pyr_engine $(SI_ENGINE_HANDOFF)
	@cp $(SI_ENGINE)/spares.tsv $(SI_ENGINE_VIEWS)/pyr_engine_spares.tsv
	@echo "handoff: the spare cells' places of pyr_engine are in $(SI_ENGINE_VIEWS)/pyr_engine_spares.tsv"

si-top: lp-sources si-engine-handoff
	@$(call si_make,top-final)

si: si-top

# The router's coupled estimate of each new level's final database, as make xtalk measures the released ones
XTALK_DB_pyr_engine_si  := $(SI_ENGINE)/final/pyr_engine.odb
XTALK_SDC_pyr_engine_si := constraints/pyr_engine
XTALK_DB_pyr_top_si     := $(SI_TOP)/final/pyr_top.odb
XTALK_SDC_pyr_top_si    := constraints/pyr_top
XTALK_ENV_pyr_top_si    := BLOCK_LEFS=$(SI_ENGINE_VIEWS)/pyr_engine.lef BLOCK_LIBS=$(SI_ENGINE_VIEWS)/pyr_engine_CORNER.lib
$(foreach level,pyr_engine_si pyr_top_si,$(foreach mode,$(XTALK_MODES),$(eval $(call xtalk_run,$(level),$(mode)))))
.PHONY: si-xtalk-engine si-xtalk-top
si-xtalk-engine: $(foreach mode,$(XTALK_MODES),xtalk-pyr_engine_si-$(mode))
si-xtalk-top: $(foreach mode,$(XTALK_MODES),xtalk-pyr_top_si-$(mode))

# The block as one routed database, timed plain and coupled in both modes, and its clock at every sink
SI_MERGED_VARS = MERGED_ENGINE=$(SI_ENGINE) MERGED_TOP=$(SI_TOP)
.PHONY: si-merged
si-merged:
	@$(MAKE) --no-print-directory -k merged-timing-func merged-timing-shift merged-clock $(SI_MERGED_VARS)

# Power of both new levels by kind and unit against the part's, and the cells alone at least 10% below release
# 1.3's, from the sign-offs' per-instance files
SI_POWER := $(SI)/power
si_signoff_run = $(BUILD)/signoff/pyr_$(1)_si
SI_ENGINE_POWER = --instances $(call si_signoff_run,engine)/power/instances.tsv --activity $(call si_signoff_run,engine)/activity/activity.tcl \
	--netlist $(SI_ENGINE)/final/pyr_engine.v --macro-mw fakeram7_128x64=3 --name si-engine
SI_TOP_POWER = --instances $(call si_signoff_run,top)/power/instances.tsv --activity $(call si_signoff_run,top)/activity/activity.tcl \
	--netlist $(SI_TOP)/final/pyr_top.v $(call LP_TOP_MACROS,$(call si_signoff_run,engine)/report.json) --name si-top
.PHONY: si-power si-cells-power
si_kinds = awk -F '\t' 'FNR == 1 { file++ } $$1 == "kind" || $$1 == "total" { key = $$1 "\t" $$2; \
	if (file == 1) { part[key] = $$NF } else { printf "%-36s %9.3f %9.3f mW\n", $$2, $$NF, part[key] } }' $(1) $(2)
si-power: lp-power
	@mkdir -p $(SI_POWER)
	@$(PYTHON) flow/common/power_split.py $(SI_ENGINE_POWER) --out $(SI_POWER)/si-engine.tsv > $(SI_POWER)/si-engine.log
	@$(PYTHON) flow/common/power_split.py $(SI_TOP_POWER) --out $(SI_POWER)/si-top.tsv > $(SI_POWER)/si-top.log
	@for level in engine top; do echo "si-power: pyr_$${level}_si against the part's, by kind (new, part)"; \
		$(call si_kinds,$(LP_POWER)/lp-$$level.tsv,$(SI_POWER)/si-$$level.tsv) | tee $(SI_POWER)/si-$$level-kinds.txt; done

si-cells-power: lp-power
	@mkdir -p $(SI_POWER)
	@engine=0; top=0; \
	$(PYTHON) flow/common/power_split.py $(SI_ENGINE_POWER) --out $(SI_POWER)/si-engine.tsv \
		--against $(LP_POWER)/release-1.3-engine.tsv > $(SI_POWER)/si-engine-cells.log || engine=1; \
	tail -1 $(SI_POWER)/si-engine-cells.log; \
	$(PYTHON) flow/common/power_split.py $(SI_TOP_POWER) --out $(SI_POWER)/si-top.tsv \
		--against $(LP_POWER)/release-1.3-top.tsv > $(SI_POWER)/si-top-cells.log || top=1; \
	tail -1 $(SI_POWER)/si-top-cells.log; \
	[ $$engine -eq 0 ] && [ $$top -eq 0 ]

# Any of release 1.3's targets on the new levels' folders, settings and sources
on-si-%: lp-sources
	@$(call si_make,$*)

.DEFAULT_GOAL := $(SI_DEFAULT_GOAL)
