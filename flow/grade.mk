# Release 1.4: the 1.15 GHz speed grade, laid out afresh beside release 1.3

GRADE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

GRADE     := $(BUILD)/grade
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(METAL_PATCHES) $(wildcard eco/grade_rtl.patch eco/grade_tb.patch)
GRADE_ENGINE := $(BUILD)/pyr_engine_1150
GRADE_TOP    := $(BUILD)/pyr_top_1150
GRADE_TOP_RTL = $(addprefix $(GRADE_SRC)/,$(call design_files,pyr_top))
GRADE_TOP_STAGES ?= flow/pyr_top_1150/stages.toml

# The release's make rules on the grade's build folders, constraints, settings and sources; SLVT, its cell
# layouts and the spare cells reach the grade's stages alone
GRADE_VARS = ENGINE=$(GRADE_ENGINE) TOP=$(GRADE_TOP) \
	ENGINE_SDC=constraints/pyr_engine_1150/func.sdc TOP_SDC=constraints/pyr_top_1150/func.sdc \
	TOP_REPAIR_SDC=constraints/pyr_top_1150/repair.sdc \
	ENGINE_SETTINGS=flow/pyr_engine_1150/floorplan.toml ENGINE_STAGES=flow/pyr_engine_1150/stages.toml \
	TOP_SETTINGS=flow/pyr_top_1150/floorplan.toml TOP_STAGES=$(GRADE_TOP_STAGES) \
	"TOP_RTL=$(GRADE_TOP_RTL)" "TOP_INCLUDE=$(GRADE_SRC)/rtl/common $(GRADE_SRC)/rtl/engine $(GRADE_SRC)/rtl/top" \
	LAYOUT_EXTRA=FLOW_THRESHOLDS=RVT,LVT,SLVT \
	"LAYOUT_EXTRA_INPUTS=flow/common/spares.tcl flow/common/pins_from_def.py flow/pyr_engine_1150/pins.tcl flow/pyr_top_1150/pins.tcl" \
	"ENGINE_GDS_FILES=$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	GDS_EXTRA=GDS_CELL_LEFS=$(GRADE_SLVT_LEF)
grade_make = $(MAKE) --no-print-directory $(1) $(GRADE_VARS)

.PHONY: grade-sources grade-synth grade-engine-place grade-engine grade-top-place grade-top grade

# Frozen sources with releases 1.2's and 1.3's patches and then the grade's, in a copy
grade-sources:
	@$(STAGE) --name grade-sources --stamp $(GRADE_SRC)/.stamp --inputs flow/eco/sources.py $(GRADE_PATCHES) \
		$(shell find rtl tb -type f) --outputs $(GRADE_SRC)/rtl/top/pyr_registers.sv \
		-- $(PYTHON) flow/eco/sources.py --out $(GRADE_SRC) $(GRADE_PATCHES)

# Synthesis of both levels at the grade's period
grade-synth: grade-sources
	@$(call grade_make,synth-engine synth-top)

# Engine through placement, and through GDS and its views
grade-engine-place:
	@$(call grade_make,place-engine)

grade-engine:
	@$(call grade_make,engine-final)

# Top on the routed grade engine's views
grade-top-place: grade-sources
	@$(call grade_make,place-top)

grade-top: grade-sources grade-engine
	@$(call grade_make,top-final)

grade: grade-top

# Any of release 1.3's targets on the grade's folders, settings and sources
on-grade-%:
	@$(call grade_make,$*)

.PHONY: grade-paths grade-early grade-own-checks grade-spare-distance grade-spare-distance-fails check-floorplan-grade \
	check-floorplan-grade-fails eqcheck-grade-engine eqcheck-grade-top grade-pins grade-handoff grade-handoff-fails \
	grade-pictures grade-signoff-engine grade-signoff-top grade-signoff

# The recorded pin shapes still match release 1.3's final layouts
grade-pins: eco-engine-final metal-top-final
	@mkdir -p $(GRADE)/pins
	@$(PYTHON) flow/common/pins_from_def.py --def $(ECO)/pyr_engine/final/pyr_engine.def --out $(GRADE)/pins/pyr_engine.tcl
	@$(PYTHON) flow/common/pins_from_def.py --def $(METAL)/pyr_top/final/pyr_top.def --out $(GRADE)/pins/pyr_top.tcl
	@diff -q $(GRADE)/pins/pyr_engine.tcl flow/pyr_engine_1150/pins.tcl && diff -q $(GRADE)/pins/pyr_top.tcl flow/pyr_top_1150/pins.tcl \
		&& echo "grade-pins: both levels draw release 1.3's pins"

# Constraints and taps of both placed grade levels
grade-early: grade-top-place
	signoff run signoff/pyr_engine_1150.toml --early $(GRADE_ENGINE)/placed.def --out $(BUILD)/early/pyr_engine_1150
	signoff run signoff/pyr_top_1150.toml --early $(GRADE_TOP)/placed.def --out $(BUILD)/early/pyr_top_1150

# The hard paths of both grade levels after placement, the clock tree and extraction, at the slow corner
GRADE_PATHS = $(GRADE)/paths
grade_paths = env $(LAYOUT_ENV) FLOW_THRESHOLDS=RVT,LVT,SLVT PATHS_LIST=flow/$(1)_1150/paths.tcl SDC=constraints/$(1)_1150/func.sdc \
	PATHS_STAGE=$(3) PATHS_DB=$(2) PATHS_OUT=$(GRADE_PATHS)/$(1)_$(3).tsv $(4) $(call layout,flow/common/hard_paths.tcl) \
	> $(GRADE_PATHS)/$(1)_$(3).log 2>&1 || { tail -3 $(GRADE_PATHS)/$(1)_$(3).log; exit 1; }
GRADE_TOP_BLOCK = BLOCK_LEFS=$(GRADE_ENGINE)/final/views/pyr_engine.lef BLOCK_LIBS=$(GRADE_ENGINE)/final/views/pyr_engine_CORNER.lib
grade-paths: grade-top
	@mkdir -p $(GRADE_PATHS)
	@$(call grade_paths,pyr_engine,$(GRADE_ENGINE)/placed.odb,placed,)
	@$(call grade_paths,pyr_engine,$(GRADE_ENGINE)/clocked.odb,clocked,)
	@$(call grade_paths,pyr_engine,$(GRADE_ENGINE)/final/pyr_engine.odb,final,PATHS_SPEF=$(GRADE_ENGINE)/final/pyr_engine_slow.spef)
	@$(call grade_paths,pyr_top,$(GRADE_TOP)/placed.odb,placed,$(GRADE_TOP_BLOCK))
	@$(call grade_paths,pyr_top,$(GRADE_TOP)/clocked.odb,clocked,$(GRADE_TOP_BLOCK))
	@$(call grade_paths,pyr_top,$(GRADE_TOP)/final/pyr_top.odb,final,$(GRADE_TOP_BLOCK) PATHS_SPEF=$(GRADE_TOP)/final/pyr_top_slow.spef)
	@cat $(GRADE_PATHS)/pyr_engine_{placed,clocked,final}.tsv $(GRADE_PATHS)/pyr_top_{placed,clocked,final}.tsv | tee $(GRADE_PATHS)/paths.tsv

# Equivalence of each grade level's final netlist with its RTL in functional mode
eqcheck-grade-engine: grade-engine
	@$(STAGE) --name eqcheck-grade-engine --stamp $(GRADE_ENGINE)/.eqcheck_final.stamp --log $(GRADE_ENGINE)/logs/eqcheck_final.log \
		--inputs $(GRADE_ENGINE)/final/pyr_engine.v $(ENGINE_RTL) $(EQCHECK_SCRIPT) $(KIT)/MANIFEST \
		-- $(equivalence) --top pyr_engine --netlist $(GRADE_ENGINE)/final/pyr_engine.v --work $(GRADE_ENGINE)/eqcheck_final \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(GRADE_ENGINE)/synth/stages --thresholds RVT LVT SLVT --rtl $(ENGINE_RTL)

eqcheck-grade-top: grade-top
	@$(STAGE) --name eqcheck-grade-top --stamp $(GRADE_TOP)/.eqcheck_final.stamp --log $(GRADE_TOP)/logs/eqcheck_final.log \
		--inputs $(GRADE_TOP)/final/pyr_top.v $(GRADE_TOP)/synth/pyr_top.v $(GRADE_TOP_RTL) $(EQCHECK_SCRIPT) $(KIT)/MANIFEST \
		-- $(equivalence) --top pyr_top --netlist $(GRADE_TOP)/final/pyr_top.v --work $(GRADE_TOP)/eqcheck_final \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(GRADE_TOP)/synth/stages --thresholds RVT LVT SLVT --rtl $(GRADE_TOP_RTL) \
		--clock pclk --constant test_mode=0 --blackbox pyr_engine --several-clocks --allow-x --budget 1800

# Spare groups within reach of every logic cell of both grade levels, with no miss listed
GRADE_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(wildcard $(KIT)/lef/*.lef)
grade-spare-distance:
	@$(CHECK)/spare_distance.py --def $(GRADE_ENGINE)/final/pyr_engine.def --lef $(GRADE_CELL_LEFS) \
		--reach $(SPARE_REACH) --name spare-distance-engine-1150; engine=$$?; \
	$(CHECK)/spare_distance.py --def $(GRADE_TOP)/final/pyr_top.def --lef $(GRADE_CELL_LEFS) $(GRADE_ENGINE)/final/views/pyr_engine.lef \
		--reach $(SPARE_REACH) --name spare-distance-top-1150; top=$$?; \
	cat $(CHECKS)/spare-distance-engine-1150.txt $(CHECKS)/spare-distance-top-1150.txt > $(CHECKS)/grade-spare-distance.txt; \
	[ $$engine -eq 0 ] && [ $$top -eq 0 ]

# The grade's engine with only its first spare group left must fail
grade-spare-distance-fails:
	@mkdir -p $(FIXTURES)
	@grep -v -e ' spare_0[1-9]_' -e ' spare_[1-9][0-9]_' $(GRADE_ENGINE)/final/pyr_engine.def > $(FIXTURES)/grade_one_spare.def
	@$(call expect_miss,grade-spare-distance-fails,$(CHECK)/spare_distance.py --def $(FIXTURES)/grade_one_spare.def \
		--lef $(GRADE_CELL_LEFS) --reach $(SPARE_REACH) --name grade-spare-distance-fails)

# Floorplan and scan targets of both routed grade levels, with the spare cells' dont-touch marks read from their
# routed databases
GRADE_MARKS ?= $(GRADE)/marks
grade_marks = env SPARE_DB=$(1) SPARE_MARKS=$(2) $(call layout,flow/common/spare_marks.tcl) > $(2).log 2>&1 \
	|| { tail -5 $(2).log; exit 1; }
GRADE_FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --engine $(GRADE_ENGINE) --top $(GRADE_TOP) \
	--engine-views $(GRADE_ENGINE)/final/views --engine-settings flow/pyr_engine_1150/floorplan.toml \
	--top-settings flow/pyr_top_1150/floorplan.toml
check-floorplan-grade:
	@mkdir -p $(GRADE_MARKS)
	@$(call grade_marks,$(GRADE_ENGINE)/routed.odb,$(GRADE_MARKS)/pyr_engine.tsv)
	@$(call grade_marks,$(GRADE_TOP)/routed.odb,$(GRADE_MARKS)/pyr_top.tsv)
	$(GRADE_FLOORPLAN_CHECK) --engine-def $(GRADE_ENGINE)/final/pyr_engine.def --top-def $(GRADE_TOP)/final/pyr_top.def \
		--engine-marks $(GRADE_MARKS)/pyr_engine.tsv --top-marks $(GRADE_MARKS)/pyr_top.tsv

# A copy of the routed engine with one spare flop's mark cleared must fail
check-floorplan-grade-fails:
	@mkdir -p $(GRADE_MARKS)
	@env SPARE_DB=$(GRADE_ENGINE)/routed.odb SPARE_COPY=$(GRADE_MARKS)/cleared.odb \
		$(call layout,flow/common/clear_spare_mark.tcl) > $(GRADE_MARKS)/cleared.log 2>&1 || { tail -5 $(GRADE_MARKS)/cleared.log; exit 1; }
	@$(call grade_marks,$(GRADE_MARKS)/cleared.odb,$(GRADE_MARKS)/cleared.tsv)
	@if $(GRADE_FLOORPLAN_CHECK) --engine-def $(GRADE_ENGINE)/final/pyr_engine.def --top-def $(GRADE_TOP)/final/pyr_top.def \
		--engine-marks $(GRADE_MARKS)/cleared.tsv --top-marks $(GRADE_MARKS)/pyr_top.tsv > $(GRADE_MARKS)/cleared_check.log 2>&1; then \
		echo "check-floorplan-grade-fails: the copy with a mark cleared passed"; exit 1; \
	else \
		grep MISS $(GRADE_MARKS)/cleared_check.log; echo "check-floorplan-grade-fails: the copy with a mark cleared failed as it must"; \
	fi

# The grade's own checks: release 1.3's checks on the grade's layouts and power runs, and the grade's own
GRADE_CHECKS      ?= $(BUILD)/checks/grade
GRADE_TOP_SIGNOFF ?= $(BUILD)/signoff/pyr_top_1150
GRADE_CHECK_VARIABLES = $(GRADE_VARS) CHECKS=$(GRADE_CHECKS) FLAT_SDC_DIR=constraints/pyr_top_1150 FLAT_PERIOD=869.6 \
	IR_SUM_ENGINE=$(BUILD)/signoff/pyr_engine_1150/report.json IR_SUM_TOP=$(GRADE_TOP_SIGNOFF) \
	DROP_ENGINE_POWER=$(BUILD)/signoff/pyr_engine_1150/power/instances.tsv \
	DROP_TOP_POWER=$(GRADE_TOP_SIGNOFF)/power/instances.tsv \
	DROP_ENGINE_LIMITS=signoff/pyr_engine_1150.limits.toml DROP_TOP_LIMITS=signoff/pyr_top_1150.limits.toml \
	"SCAN_FINAL_SUMMARIES=--levels engine top --engine-summary $(GRADE_ENGINE)/scan_chains_summary.tsv \
	--engine-table $(GRADE_ENGINE)/scan_chains.tsv --top-summary $(GRADE_TOP)/scan_chains_summary.tsv \
	--top-table $(GRADE_TOP)/scan_chains.tsv"
GRADE_OWN_CHECKS = $(OWN_CHECKS) flat-drop-solvers grade-spare-distance grade-spare-distance-fails \
	check-floorplan-grade check-floorplan-grade-fails eqcheck-grade-engine eqcheck-grade-top

grade-own-checks:
	@$(MAKE) --no-print-directory own-checks $(GRADE_CHECK_VARIABLES) "OWN_CHECKS=$(GRADE_OWN_CHECKS)"

# Hand-off views of the grade, with the places of its spare cells
# The abstracts keep routing and cut obstructions alone, a correction of release 1.4's first hand-off, whose
# abstracts held the implant layers over the whole die
GRADE_HANDOFF_DIR ?= $(BUILD)/handoff_1150
GRADE_HANDOFF = $(GRADE_VARS) HANDOFF=$(GRADE_HANDOFF_DIR) HANDOFF_ENGINE_SDC_DIR=constraints/pyr_engine_1150 \
	HANDOFF_TOP_SDC_DIR=constraints/pyr_top_1150 HANDOFF_ROUTING_OBSTRUCTIONS=1
grade-handoff: grade-top
	@$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF)
	@cp $(GRADE_ENGINE)/spares.tsv $(GRADE_HANDOFF_DIR)/pyr_engine/pyr_engine_spares.tsv
	@cp $(GRADE_TOP)/spares.tsv $(GRADE_HANDOFF_DIR)/pyr_top/pyr_top_spares.tsv
	@echo "handoff: the spare cells' places are in $(GRADE_HANDOFF_DIR)/pyr_engine/pyr_engine_spares.tsv and $(GRADE_HANDOFF_DIR)/pyr_top/pyr_top_spares.tsv"

grade-handoff-fails:
	@$(MAKE) --no-print-directory handoff-fails $(GRADE_HANDOFF)

# Pictures of the routed grade levels, the spare cells highlighted
GRADE_SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_TOP_PICTURE ?= doc/images/pyr_top_1150_routed.png
grade-pictures: grade-top
	@$(STAGE) --name picture-engine-1150 --stamp $(GRADE_ENGINE)/.picture_routed.stamp --log $(GRADE_ENGINE)/logs/picture_routed.log \
		--inputs $(GRADE_ENGINE)/final/pyr_engine.def flow/common/picture.tcl --outputs doc/images/pyr_engine_1150_routed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(GRADE_ENGINE)/final/pyr_engine.def PICTURE=doc/images/pyr_engine_1150_routed.png \
		BLOCK_LEFS=$(GRADE_SLVT_LEF) PICTURE_WIDTH=640 "PICTURE_HIGHLIGHT=spare_*" openroad -no_init -exit flow/common/picture.tcl
	@$(STAGE) --name picture-top-1150 --stamp $(GRADE_TOP)/.picture_routed.stamp --log $(GRADE_TOP)/logs/picture_routed.log \
		--inputs $(GRADE_TOP)/final/pyr_top.def $(GRADE_ENGINE)/final/views/pyr_engine.lef flow/common/picture.tcl \
		--outputs $(GRADE_TOP_PICTURE) \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(GRADE_TOP)/final/pyr_top.def PICTURE=$(GRADE_TOP_PICTURE) \
		"BLOCK_LEFS=$(GRADE_SLVT_LEF) $(GRADE_ENGINE)/final/views/pyr_engine.lef" PICTURE_WIDTH=800 "PICTURE_HIGHLIGHT=spare_*" \
		openroad -no_init -exit flow/common/picture.tcl

# Whole sign-off of both grade levels, the engine first, then the project's own checks on them
grade-signoff-engine: grade-engine
	signoff run signoff/pyr_engine_1150.toml

grade-signoff-top: grade-top grade-signoff-engine
	signoff run signoff/pyr_top_1150.toml -j $(SIGNOFF_JOBS)

grade-signoff: grade-signoff-top
	@$(MAKE) --no-print-directory grade-own-checks

# The grade's top bench once at 369 cycles of read latency, release 1.3's 321 ns at 1.15 GHz, in a copy of its
# latency run; the run reports the tile time, which the bench fails above 3,000 cycles
GRADE_LATENCY_WORK = $(GRADE)/latency_369
.PHONY: grade-latency-369
grade-latency-369: grade-sources
	@rm -rf $(GRADE_LATENCY_WORK) && mkdir -p $(GRADE_LATENCY_WORK) && cp -r $(GRADE_SRC) $(GRADE_LATENCY_WORK)/src
	@sed -i '/task automatic test_latency/,/endtask/s/u_memory.read_latency = 340;/u_memory.read_latency = 369;/' \
		$(GRADE_LATENCY_WORK)/src/tb/pyr_top_tb.sv
	@grep -q "read_latency = 369;" $(GRADE_LATENCY_WORK)/src/tb/pyr_top_tb.sv || { echo "grade-latency-369: the copy kept its latency"; exit 1; }
	@$(call lp_bench_list,$(GRADE_LATENCY_WORK)/src,$(GRADE_LATENCY_WORK)/top.f,pyr_top)
	@$(CHECK_SIMULATE) pyr_top_tb $(GRADE_LATENCY_WORK)/top.f $(GRADE_LATENCY_WORK)/latency.log +test=latency; \
		grep -h "FIGURE tile_cycles\|BENCH" $(GRADE_LATENCY_WORK)/latency.log | head -3; \
		grep -q "^FIGURE tile_cycles" $(GRADE_LATENCY_WORK)/latency.log \
		|| { echo "grade-latency-369: the run gave no tile time"; exit 1; }

.DEFAULT_GOAL := $(GRADE_DEFAULT_GOAL)
