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
# the part's sources with the write master's mend and its test; the engine's files are the part's
SI_SRC     := $(SI)/src
SI_PATCHES := $(LP_PATCHES) eco/write_rtl.patch eco/write_tb.patch
SI_TOP_RTL  = $(addprefix $(SI_SRC)/,$(call design_files,pyr_top))

# The router's aim comes on with the constraints of every stage that times or repairs, and goes off before the
# final database; the views stop if a database still holds it
SI_AIM_ON    := tools/hooks/aim_on.tcl
SI_AIM_OFF   := tools/hooks/aim_off.tcl
SI_AIM_CHECK := tools/hooks/aim_check.tcl
SI_REPAIR    := tools/hooks/routed_repair.tcl
SI_EXTRACT   := tools/hooks/routed_extract.tcl
SI_HOOKS := $(SI_AIM_ON) $(SI_AIM_OFF) $(SI_AIM_CHECK) $(SI_REPAIR) $(SI_EXTRACT)

# The part's sources, floorplans, pins, grid and bumps, with the stages of release 1.7; each level finishes from
# its repair on the routes, and the top takes the engine's delivered views and GDS and builds no engine stage
SI_VARS = ENGINE=$(SI_ENGINE) TOP=$(SI_TOP) \
	"ENGINE_RTL=$(LP_ENGINE_RTL)" "ENGINE_INCLUDE=$(LP_SRC)/rtl/common $(LP_SRC)/rtl/engine" \
	"TOP_RTL=$(SI_TOP_RTL)" "TOP_INCLUDE=$(SI_SRC)/rtl/common $(SI_SRC)/rtl/engine $(SI_SRC)/rtl/top" \
	ENGINE_SETTINGS=flow/pyr_engine_lp/floorplan.toml ENGINE_STAGES=$(SI_ENGINE_STAGES) \
	TOP_SETTINGS=$(LP_TOP_SETTINGS) TOP_STAGES=$(SI_TOP_STAGES) \
	ENGINE_VIEW_DIR=$(SI_ENGINE_VIEWS) ENGINE_VIEW_TARGET=kit \
	TOP_ENGINE_GDS_TARGET=kit ENGINE_GDS=$(SI_ENGINE_VIEWS)/pyr_engine.gds \
	"LAYOUT_EXTRA_INPUTS=flow/common/spares.tcl flow/common/pins_from_def.py flow/pyr_engine_1150/pins.tcl \
	flow/pyr_top_1150/pins.tcl flow/common/macro_gates.tcl $(SI_HOOKS)" LAYOUT_EXTRA= \
	STAGE_AIM=AIM_HOOK=$(SI_AIM_ON) FINISH_AIM=AIM_OFF_HOOK=$(SI_AIM_OFF) VIEWS_AIM=AIM_CHECK_HOOK=$(SI_AIM_CHECK) \
	ENGINE_ROUTED=$(SI_ENGINE)/repaired.odb ENGINE_ROUTED_STAGE=repair-engine \
	TOP_ROUTED=$(SI_TOP)/eco.odb TOP_ROUTED_STAGE=route-eco-top TOP_NOISE_CURES=flow/pyr_top_si/noise_cures.tsv ENGINE_REPAIR_SDC=constraints/pyr_engine/repair_si.sdc \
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

# ECO on the top's repaired routes for the limits that the repairs could not see, and for the nets that the noise
# screens of the earlier final layouts put over their receivers' immunity (the cure table, made by make
# noise-cures-pyr_top_si on each and added by make si-top-cures)
TOP_NOISE_CURES ?=
route-eco-top: repair-top
	@$(STAGE) --name route-eco-top --stamp $(TOP)/.eco.stamp --log $(TOP)/logs/eco.log \
		--inputs $(TOP)/repaired.odb $(TOP_SDC) $(STAGE_COMMON) flow/common/routed_eco.tcl $(SI_EXTRACT) $(TOP_STAGES) \
		$(TOP_VIEW_INPUTS) $(TOP_NOISE_CURES) --outputs $(TOP)/eco.odb \
		-- env $(TOP_STAGE_ENV) $(STAGE_AIM) ECO_EXTRACT=$(SI_EXTRACT) ECO_CURES=$(TOP_NOISE_CURES) \
		$(call layout,flow/common/routed_eco.tcl)
	@head -3 $(TOP)/reports/routed_eco_timing.rpt | tail -2

.PHONY: si-sources si-engine si-engine-handoff si-top si on-si-% route-eco-top

# Frozen sources with the part's patches and the write master's, in a copy of their own
si-sources:
	@$(STAGE) --name si-sources --stamp $(SI_SRC)/.stamp --outputs $(SI_SRC)/rtl/top/pyr_axi_write.sv \
		--inputs flow/eco/sources.py $(SI_PATCHES) $(LP_FROZEN) -- $(PYTHON) flow/eco/sources.py --out $(SI_SRC) $(SI_PATCHES)

si-engine: lp-sources
	@$(call si_make,engine-final)

# The engine's hand-off before the top is laid out: views, delivered constraints, port slack, insertion and spares
SI_ENGINE_HANDOFF = $(SI_VARS) HANDOFF=$(SI_HANDOFF) HANDOFF_ROUTING_OBSTRUCTIONS=1 HANDOFF_BUILDS=engine-final \
	HANDOFF_MADE=pyr_engine
si-engine-handoff: si-engine
	@$(MAKE) --no-print-directory handoff-slack-pyr_engine handoff-insertion-pyr_engine $(SI_ENGINE_HANDOFF)
	@cp $(SI_ENGINE)/spares.tsv $(SI_ENGINE_VIEWS)/pyr_engine_spares.tsv
	@echo "handoff: the spare cells' places of pyr_engine are in $(SI_ENGINE_VIEWS)/pyr_engine_spares.tsv"

si-top: lp-sources si-sources si-engine-handoff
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

# Hand-off of both new levels, read back, with the spare tables, and each read-back failing on a broken copy
SI_HANDOFF_VARS = $(SI_VARS) HANDOFF=$(SI_HANDOFF) HANDOFF_ROUTING_OBSTRUCTIONS=1
.PHONY: si-handoff si-handoff-fails si-views-aim-fails
si-handoff: si-top
	@$(MAKE) --no-print-directory handoff $(SI_HANDOFF_VARS)
	@for level in engine top; do folder=$$([ $$level = engine ] && echo $(SI_ENGINE) || echo $(SI_TOP)); \
		cp $$folder/spares.tsv $(SI_HANDOFF)/pyr_$$level/pyr_$${level}_spares.tsv || exit 1; \
		echo "handoff: the spare cells' places of pyr_$$level are in $(SI_HANDOFF)/pyr_$$level/pyr_$${level}_spares.tsv"; \
	done
	@grep -h "^aim: " $(SI_ENGINE)/logs/final_views_*.log $(SI_TOP)/logs/final_views_*.log | sort | uniq -c

si-handoff-fails:
	@$(MAKE) --no-print-directory handoff-fails $(SI_HANDOFF_VARS)

# A view session must stop on a database that still holds the router's aim: the engine's repaired database
SI_AIM_WORK := $(SI)/views_aim
si-views-aim-fails:
	@mkdir -p $(SI_AIM_WORK)
	@if env $(LAYOUT_ENV) LEVEL_BUILD=$(SI_ENGINE) DESIGN=pyr_engine FLOW_CORNER=slow VIEW_DB=$(SI_ENGINE)/repaired.odb \
		VIEW_SDC=$(SI_ENGINE)/final/views/func_views.sdc VIEW_SPEF=$(SI_ENGINE)/final/pyr_engine_slow.spef \
		VIEW_DIR=$(SI_AIM_WORK) AIM_CHECK_HOOK=$(SI_AIM_CHECK) $(call layout,flow/common/views.tcl) > $(SI_AIM_WORK)/views.log 2>&1; then \
		echo "si-views-aim-fails: views were written from a database under the aim"; exit 1; \
	elif grep -q "aim: the database holds the aim" $(SI_AIM_WORK)/views.log; then \
		grep -m 1 "aim: the database holds the aim" $(SI_AIM_WORK)/views.log; \
		echo "si-views-aim-fails: the view session stopped on the database under the aim, as it must"; \
	else tail -3 $(SI_AIM_WORK)/views.log; echo "si-views-aim-fails: the session failed for another reason"; exit 1; fi

# Pictures of the routed new levels: the macro clock gates marked in one colour and the spare cells in another
.PHONY: si-pictures
si-pictures: si-top
	@for run in pyr_engine:$(SI_ENGINE):640: pyr_top:$(SI_TOP):800:$(SI_ENGINE_VIEWS)/pyr_engine.lef; do \
		IFS=: read level folder width block <<< "$$run"; \
		$(STAGE) --name picture-$$level-si --stamp $$folder/.picture_routed.stamp --log $$folder/logs/picture_routed.log \
			--inputs $$folder/final/$$level.def $$block flow/common/picture.tcl --outputs doc/images/$${level}_si_routed.png \
			-- env $(PICTURE_ENV) PICTURE_DEF=$$folder/final/$$level.def PICTURE=doc/images/$${level}_si_routed.png \
			BLOCK_LEFS="$$block" PICTURE_WIDTH=$$width "PICTURE_HIGHLIGHT=spare_*" "PICTURE_MARKED=*u_macro_gate*" \
			openroad -no_init -exit flow/common/picture.tcl || exit 1; \
	done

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

# Equivalence of each final netlist with its RTL in functional mode: the part's engine, the top with the write
# master's mend
.PHONY: eqcheck-si-engine eqcheck-si-top si-own-checks
eqcheck-si-engine:
	@$(call lp_equivalence,pyr_engine,$(SI_ENGINE),$(LP_ENGINE_RTL),)

eqcheck-si-top:
	@$(call lp_equivalence,pyr_top,$(SI_TOP),$(SI_TOP_RTL),--clock pclk --constant test_mode=0 --blackbox pyr_engine \
		--several-clocks --allow-x --budget 1800)

# The part's own checks on the new levels, their sign-offs and power runs; the part's spare and floorplan targets
# take the new folders
SI_CHECK_VARIABLES = $(SI_VARS) CHECKS=$(BUILD)/checks/si IR_SUM_ENGINE=$(call si_signoff_run,engine)/report.json \
	IR_SUM_TOP=$(call si_signoff_run,top) DROP_ENGINE_POWER=$(call si_signoff_run,engine)/power/instances.tsv \
	DROP_TOP_POWER=$(call si_signoff_run,top)/power/instances.tsv \
	DROP_ENGINE_LIMITS=signoff/pyr_engine_lp.limits.toml DROP_TOP_LIMITS=signoff/pyr_top_lp.limits.toml \
	"SCAN_FINAL_SUMMARIES=--levels engine top $(call lp_chains,engine,$(SI_ENGINE)) $(call lp_chains,top,$(SI_TOP))" \
	"SCAN_FINAL_MODELS=--own tb/cells tb/macros checks/cells" LP_ENGINE=$(SI_ENGINE) LP_TOP=$(SI_TOP) \
	LP_MARKS=$(SI)/marks LP_NAME=si $(SI_MERGED_VARS)
SI_OWN_CHECKS = $(OWN_CHECKS) flat-drop-solvers lp-spare-distance lp-spare-distance-fails check-floorplan-lp \
	check-floorplan-lp-fails eqcheck-si-engine eqcheck-si-top si-xtalk-engine si-xtalk-top xtalk-check-pyr_engine_si \
	xtalk-check-pyr_top_si xtalk-check-fails xtalk-check-part-fails noise-screen-pyr_engine_si noise-screen-pyr_top_si \
	noise-screen-fails noise-screen-part-fails merged-timing-func merged-timing-shift merged-clock merged-timing-fails \
	xtalk-calibrate xtalk-calibrate-fails
si-own-checks:
	@$(MAKE) --no-print-directory own-checks $(SI_CHECK_VARIABLES) "OWN_CHECKS=$(SI_OWN_CHECKS)"

# Any check rule with the new levels' check settings
si-check-%:
	@$(MAKE) --no-print-directory $* $(SI_CHECK_VARIABLES)

# The coupled check and the noise screen must fail on the part's final databases, whose coupled slack is negative
# at both levels and whose top lost its noise cures: $(call si_expect_fail,NAME,TARGET,MESSAGE)
si_expect_fail = mkdir -p $(SI); if $(MAKE) --no-print-directory $(2) > $(SI)/$(1).log 2>&1; then \
		tail -2 $(SI)/$(1).log; echo "$(1): $(2) passed on the part"; exit 1; \
	elif grep -q "$(3)" $(SI)/$(1).log; then grep -m 1 "$(3)" $(SI)/$(1).log | cut -c1-200; \
		echo "$(1): $(2) failed on the part, as it must"; \
	else tail -3 $(SI)/$(1).log; echo "$(1): $(2) failed for another reason"; exit 1; fi
.PHONY: xtalk-check-part-fails noise-screen-part-fails
xtalk-check-part-fails: $(foreach level,pyr_engine_lp pyr_top_lp,$(foreach mode,$(XTALK_MODES),xtalk-$(level)-$(mode)))
	@$(call si_expect_fail,xtalk-check-part-fails-engine,xtalk-check-pyr_engine_lp,FAIL: coupled slack .* missed: func setup)
	@$(call si_expect_fail,xtalk-check-part-fails-top,xtalk-check-pyr_top_lp,FAIL: coupled slack .* missed: func setup)

noise-screen-part-fails:
	@$(call si_expect_fail,noise-screen-part-fails,noise-screen-pyr_top_lp,nets over)

# The top's cure table from the noise screen of its final layout as it stands
.PHONY: si-top-cures
si-top-cures: noise-cures-pyr_top_si
	@$(PYTHON) flow/common/merge_cures.py --kept flow/pyr_top_si/noise_cures.tsv --new $(NOISE)/cures/pyr_top_si.tsv \
		--out $(SI)/noise_cures.tsv && cp $(SI)/noise_cures.tsv flow/pyr_top_si/noise_cures.tsv
	@echo "si-top-cures: wrote flow/pyr_top_si/noise_cures.tsv; the next layout of the top applies it"

# Any of release 1.3's targets on the new levels' folders, settings and sources
on-si-%: lp-sources si-sources
	@$(call si_make,$*)

.DEFAULT_GOAL := $(SI_DEFAULT_GOAL)
