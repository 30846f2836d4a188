# Release 1.5: the low-power 1.06 GHz part, laid out afresh beside releases 1.3 and 1.4

LP_DEFAULT_GOAL := $(.DEFAULT_GOAL)

LP     := $(BUILD)/lp
LP_SRC := $(LP)/src
# release 1.3's patches, the grade's test patch and the part's macro clock gates
LP_PATCHES := $(METAL_PATCHES) eco/grade_tb.patch eco/lp_rtl.patch
LP_ENGINE := $(BUILD)/pyr_engine_lp
LP_TOP    := $(BUILD)/pyr_top_lp
LP_ENGINE_RTL = $(addprefix $(LP_SRC)/,$(call design_files,pyr_engine))
LP_TOP_RTL    = $(addprefix $(LP_SRC)/,$(call design_files,pyr_top))
# Inferred register clock gates, off: trials with ICGx1_ASAP7_75t_R at 4 bits, and at 8 bits with
# -not_behind_gates, gave the engine's cells 11.12 and 10.98 mW against 11.01 mW without, since the deeper tree
# and the gates took what the registers gave back
LP_GATE_CELL     :=
LP_GATE_MIN_BITS := 8
LP_GATE_OPTIONS  := -not_behind_gates
LP_HOOK          := tools/hooks/noise_cures_off.tcl
LP_ENGINE_STAGES := flow/pyr_engine_lp/stages.toml
LP_TOP_STAGES    := flow/pyr_top_lp/stages.toml
LP_TOP_SETTINGS  := flow/pyr_top_lp/floorplan.toml

# The release's make rules on the part's build folders, sources and settings, with release 1.3's constraints;
# the spare cells, the fixed pins and the macro gates' placement reach the part's stages alone
LP_VARS = ENGINE=$(LP_ENGINE) TOP=$(LP_TOP) \
	"ENGINE_RTL=$(LP_ENGINE_RTL)" "ENGINE_INCLUDE=$(LP_SRC)/rtl/common $(LP_SRC)/rtl/engine" \
	"TOP_RTL=$(LP_TOP_RTL)" "TOP_INCLUDE=$(LP_SRC)/rtl/common $(LP_SRC)/rtl/engine $(LP_SRC)/rtl/top" \
	ENGINE_SETTINGS=flow/pyr_engine_lp/floorplan.toml ENGINE_STAGES=$(LP_ENGINE_STAGES) \
	TOP_SETTINGS=$(LP_TOP_SETTINGS) TOP_STAGES=$(LP_TOP_STAGES) \
	"LAYOUT_EXTRA_INPUTS=flow/common/spares.tcl flow/common/pins_from_def.py flow/pyr_engine_1150/pins.tcl \
	flow/pyr_top_1150/pins.tcl flow/common/macro_gates.tcl $(LP_HOOK)" LAYOUT_EXTRA=LAYOUT_HOOK=$(LP_HOOK) \
	BREAK_OPTIONS=--at-register "SYNTH_EXTRA=SYNTH_CLOCK_GATE_CELL=$(LP_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) \
	SYNTH_CLOCK_GATE_OPTIONS='$(LP_GATE_OPTIONS)'"
lp_make = $(MAKE) --no-print-directory $(1) $(LP_VARS)

.PHONY: lp-sources lp-synth lp-engine lp-top lp on-lp-%

# Frozen sources with release 1.3's patches, the grade's test patch and the part's RTL patch, in a copy
LP_FROZEN = $(shell find rtl tb -type f)
lp-sources:
	@$(STAGE) --name lp-sources --stamp $(LP_SRC)/.stamp --outputs $(LP_SRC)/rtl/engine/pyr_bank.sv \
		--inputs flow/eco/sources.py $(LP_PATCHES) $(LP_FROZEN) -- $(PYTHON) flow/eco/sources.py --out $(LP_SRC) $(LP_PATCHES)

lp-synth: lp-sources
	@$(call lp_make,synth-engine synth-top)

lp-engine: lp-sources
	@$(call lp_make,engine-final)

# Top on the routed part engine's views; make on-lp-place-engine and on-lp-place-top stop after placement
lp-top: lp-sources lp-engine
	@$(call lp_make,top-final)

lp: lp-top

# Any of release 1.3's targets on the part's folders, settings and sources
on-lp-%: lp-sources
	@$(call lp_make,$*)


# The macro clock assertion must fail on a copy whose macro gates are held open: the engine bench with each
# bank's gates open, and the top bench with each prefetch macro's gate open
LP_GATE_WORK = $(LP)/gate_fails
lp_bench_files = $(shell $(PYTHON) -c "import json; d=json.load(open('designs/$(1).json')); print(' '.join(d['files'] + d['bench']['files']))")
lp_bench_list = mkdir -p $(dir $(2)) && printf '`timescale 1ns/1ps\n' > $(2:.f=_unit.sv) && \
	printf '%s\n' $(2:.f=_unit.sv) $(1)/tb/cells/*.sv $(1)/tb/macros/*.sv $(addprefix $(1)/,$(call lp_bench_files,$(3))) > $(2)

.PHONY: lp-gate-check lp-gate-check-fails
lp_gate_run = $(CHECK_SIMULATE) $(1) $(2) $(3) +test=workload

# The patched sources pass the workload with the assertion in
lp-gate-check: lp-sources
	@$(call lp_bench_list,$(LP_SRC),$(LP_GATE_WORK)/engine.f,pyr_engine)
	@$(call lp_bench_list,$(LP_SRC),$(LP_GATE_WORK)/top.f,pyr_top)
	@$(call lp_gate_run,pyr_engine_tb,$(LP_GATE_WORK)/engine.f,$(LP_GATE_WORK)/engine.log) && [ "$$(tail -1 $(LP_GATE_WORK)/engine.log)" = "BENCH PASS" ] \
		|| { grep -m 3 -e ERROR -e "BENCH FAIL" $(LP_GATE_WORK)/engine.log; echo "lp-gate-check: the engine workload failed"; exit 1; }
	@$(call lp_gate_run,pyr_top_tb,$(LP_GATE_WORK)/top.f,$(LP_GATE_WORK)/top.log) && [ "$$(tail -1 $(LP_GATE_WORK)/top.log)" = "BENCH PASS" ] \
		|| { grep -m 3 -e ERROR -e "BENCH FAIL" $(LP_GATE_WORK)/top.log; echo "lp-gate-check: the top workload failed"; exit 1; }
	@echo "lp-gate-check: the engine and top workloads pass with the macro clock assertions"

lp-gate-check-fails: lp-sources
	@rm -rf $(LP_GATE_WORK)/open && mkdir -p $(LP_GATE_WORK) && cp -r $(LP_SRC) $(LP_GATE_WORK)/open
	@sed -i 's/^      \.enable(macro_enable\[macro\]),$$/      .enable(1'"'"'b1),/' $(LP_GATE_WORK)/open/rtl/engine/pyr_bank.sv
	@sed -i 's/^    \.enable(enable),$$/    .enable(1'"'"'b1),/' $(LP_GATE_WORK)/open/rtl/top/pyr_prefetch_ram.sv
	@grep -q "enable(1'b1)" $(LP_GATE_WORK)/open/rtl/engine/pyr_bank.sv && grep -q "enable(1'b1)" $(LP_GATE_WORK)/open/rtl/top/pyr_prefetch_ram.sv \
		|| { echo "lp-gate-check-fails: the copy's gates were not held open"; exit 1; }
	@$(call lp_bench_list,$(LP_GATE_WORK)/open,$(LP_GATE_WORK)/open_engine.f,pyr_engine)
	@$(call lp_bench_list,$(LP_GATE_WORK)/open,$(LP_GATE_WORK)/open_top.f,pyr_top)
	@status=0; for level in engine top; do log=$(LP_GATE_WORK)/open_$$level.log; \
		if $(call lp_gate_run,pyr_$${level}_tb,$(LP_GATE_WORK)/open_$$level.f,$$log); then \
			echo "lp-gate-check-fails: the $$level copy with its gates open passed"; status=1; \
		elif grep -q "ProcAssertFail" $$log && grep "ProcAssertFail" $$log | grep -q -e pyr_bank.sv -e pyr_prefetch_ram.sv; then \
			grep -m 1 "ProcAssertFail" $$log; echo "lp-gate-check-fails: the $$level copy with its gates open failed as it must"; \
		else grep -m 3 -e ERROR -e "BENCH FAIL" $$log; echo "lp-gate-check-fails: the $$level copy failed for another reason"; status=1; fi; \
	done; exit $$status

# Every bank gate stands open while reset is held, which the workload cannot see: a bank alone in reset, and a copy
# whose macro gates take no reset term, which must fail
lp_reset_list = printf '`timescale 1ns/1ps\n' > $(LP_GATE_WORK)/reset_unit.sv && \
	printf '%s\n' $(LP_GATE_WORK)/reset_unit.sv $(LP_SRC)/tb/cells/*.sv $(LP_SRC)/tb/macros/*.sv \
	$(LP_SRC)/rtl/common/pyr_clock_gate.sv $(LP_SRC)/rtl/common/pyr_check_enable.sv $(1) tests/lp/pyr_bank_reset_tb.sv > $(2)
.PHONY: lp-gate-reset lp-gate-reset-fails
lp-gate-reset: lp-sources
	@mkdir -p $(LP_GATE_WORK)
	@$(call lp_reset_list,$(LP_SRC)/rtl/engine/pyr_bank.sv,$(LP_GATE_WORK)/reset.f)
	@$(CHECK_SIMULATE) pyr_bank_reset_tb $(LP_GATE_WORK)/reset.f $(LP_GATE_WORK)/reset.log \
		&& [ "$$(tail -1 $(LP_GATE_WORK)/reset.log)" = "BENCH PASS" ] && grep "^reset:" $(LP_GATE_WORK)/reset.log \
		|| { grep -m 3 -e ERROR -e "BENCH FAIL" $(LP_GATE_WORK)/reset.log; echo "lp-gate-reset: a macro clock stopped in reset"; exit 1; }

lp-gate-reset-fails: lp-sources
	@rm -rf $(LP_GATE_WORK)/reset_open && mkdir -p $(LP_GATE_WORK)/reset_open
	@sed '/u_macro_gate (/,/);/s/\.reset_active(reset),/.reset_active(1'"'"'b0),/' $(LP_SRC)/rtl/engine/pyr_bank.sv \
		> $(LP_GATE_WORK)/reset_open/pyr_bank.sv
	@grep -q "reset_active(1'b0)" $(LP_GATE_WORK)/reset_open/pyr_bank.sv || { echo "lp-gate-reset-fails: the copy keeps its reset term"; exit 1; }
	@$(call lp_reset_list,$(LP_GATE_WORK)/reset_open/pyr_bank.sv,$(LP_GATE_WORK)/reset_open.f)
	@if $(CHECK_SIMULATE) pyr_bank_reset_tb $(LP_GATE_WORK)/reset_open.f $(LP_GATE_WORK)/reset_open.log; then \
		echo "lp-gate-reset-fails: the copy without the reset term passed"; exit 1; \
	elif grep -q "clock rose .* times in .* reset cycles" $(LP_GATE_WORK)/reset_open.log; then \
		grep -m 1 ERROR $(LP_GATE_WORK)/reset_open.log; echo "lp-gate-reset-fails: the copy without the reset term failed as it must"; \
	else grep -m 3 -e ERROR -e error $(LP_GATE_WORK)/reset_open.log; echo "lp-gate-reset-fails: the copy failed for another reason"; exit 1; fi

# Constraints and taps of both placed levels
lp-early: lp-top
	signoff run signoff/pyr_engine_lp.toml --early $(LP_ENGINE)/placed.def --out $(BUILD)/early/pyr_engine_lp
	signoff run signoff/pyr_top_lp.toml --early $(LP_TOP)/placed.def --out $(BUILD)/early/pyr_top_lp

# Equivalence of each final netlist with the part's RTL in functional mode: $(call lp_equivalence,LEVEL,FOLDER,RTL,OPTIONS)
lp_equivalence = $(STAGE) --name eqcheck-$(1)-lp --stamp $(2)/.eqcheck_final.stamp --log $(2)/logs/eqcheck_final.log \
	--inputs $(2)/final/$(1).v $(2)/synth/$(1).v $(3) $(EQCHECK_SCRIPT) $(KIT)/MANIFEST \
	-- $(equivalence) --top $(1) --netlist $(2)/final/$(1).v --work $(2)/eqcheck_final --platform $(PLATFORM_DIR) \
	--kit $(KIT) --hints $(2)/synth/stages --rtl $(3) $(4)
.PHONY: eqcheck-lp-engine eqcheck-lp-top
eqcheck-lp-engine: lp-engine
	@$(call lp_equivalence,pyr_engine,$(LP_ENGINE),$(LP_ENGINE_RTL),)

eqcheck-lp-top: lp-top
	@$(call lp_equivalence,pyr_top,$(LP_TOP),$(LP_TOP_RTL),--clock pclk --constant test_mode=0 --blackbox pyr_engine \
		--several-clocks --allow-x --budget 1800)

# Spare groups within reach of every logic cell of both levels; the engine with one group left must fail
LP_CELL_LEFS = $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(wildcard $(KIT)/lef/*.lef)
lp_spares = $(CHECK)/spare_distance.py --reach $(SPARE_REACH) --lef $(LP_CELL_LEFS) $(1)
# the results' suffix; a later release that checks its own levels with these targets gives its own
LP_NAME ?= lp
.PHONY: lp-spare-distance lp-spare-distance-fails
lp-spare-distance:
	@$(call lp_spares,) --def $(LP_ENGINE)/final/pyr_engine.def --name spare-distance-engine-$(LP_NAME); engine=$$?; \
	$(call lp_spares,$(LP_ENGINE)/final/views/pyr_engine.lef) --def $(LP_TOP)/final/pyr_top.def \
		--name spare-distance-top-$(LP_NAME); top=$$?; \
	cat $(CHECKS)/spare-distance-engine-$(LP_NAME).txt $(CHECKS)/spare-distance-top-$(LP_NAME).txt \
		> $(CHECKS)/$(LP_NAME)-spare-distance.txt; \
	[ $$engine -eq 0 ] && [ $$top -eq 0 ]

lp-spare-distance-fails:
	@mkdir -p $(FIXTURES)
	@grep -v -e ' spare_0[1-9]_' -e ' spare_[1-9][0-9]_' $(LP_ENGINE)/final/pyr_engine.def > $(FIXTURES)/lp_one_spare.def
	@$(call expect_miss,lp-spare-distance-fails,$(call lp_spares,) --def $(FIXTURES)/lp_one_spare.def --name lp-spare-distance-fails)

# Floorplan and scan targets of both routed levels, with the spare cells' marks read from their routed databases
LP_MARKS = $(LP)/marks
LP_FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --engine $(LP_ENGINE) --top $(LP_TOP) \
	--engine-views $(LP_ENGINE)/final/views --engine-settings flow/pyr_engine_lp/floorplan.toml \
	--top-settings flow/pyr_top_lp/floorplan.toml --engine-def $(LP_ENGINE)/final/pyr_engine.def --top-def $(LP_TOP)/final/pyr_top.def
.PHONY: check-floorplan-lp check-floorplan-lp-fails
check-floorplan-lp:
	@mkdir -p $(LP_MARKS)
	@$(call grade_marks,$(LP_ENGINE)/routed.odb,$(LP_MARKS)/pyr_engine.tsv)
	@$(call grade_marks,$(LP_TOP)/routed.odb,$(LP_MARKS)/pyr_top.tsv)
	$(LP_FLOORPLAN_CHECK) --engine-marks $(LP_MARKS)/pyr_engine.tsv --top-marks $(LP_MARKS)/pyr_top.tsv

check-floorplan-lp-fails:
	@mkdir -p $(LP_MARKS)
	@env SPARE_DB=$(LP_ENGINE)/routed.odb SPARE_COPY=$(LP_MARKS)/cleared.odb \
		$(call layout,flow/common/clear_spare_mark.tcl) > $(LP_MARKS)/cleared.log 2>&1 || { tail -5 $(LP_MARKS)/cleared.log; exit 1; }
	@$(call grade_marks,$(LP_MARKS)/cleared.odb,$(LP_MARKS)/cleared.tsv)
	@if $(LP_FLOORPLAN_CHECK) --engine-marks $(LP_MARKS)/cleared.tsv --top-marks $(LP_MARKS)/pyr_top.tsv \
		> $(LP_MARKS)/cleared_check.log 2>&1; then \
		echo "check-floorplan-lp-fails: the copy with a mark cleared passed"; exit 1; \
	elif grep -q "MISS.*spare" $(LP_MARKS)/cleared_check.log; then \
		grep "MISS" $(LP_MARKS)/cleared_check.log; echo "check-floorplan-lp-fails: the copy with a mark cleared failed as it must"; \
	else tail -3 $(LP_MARKS)/cleared_check.log; echo "check-floorplan-lp-fails: the check failed for another reason"; exit 1; fi

# Release 1.3's own checks on the part's layouts and power runs, and the part's own
lp_signoff_run = $(BUILD)/signoff/pyr_$(1)_lp
lp_chains = --$(1)-summary $(2)/scan_chains_summary.tsv --$(1)-table $(2)/scan_chains.tsv
LP_CHECK_VARIABLES = $(LP_VARS) CHECKS=$(BUILD)/checks/lp IR_SUM_ENGINE=$(call lp_signoff_run,engine)/report.json \
	IR_SUM_TOP=$(call lp_signoff_run,top) DROP_ENGINE_POWER=$(call lp_signoff_run,engine)/power/instances.tsv \
	DROP_TOP_POWER=$(call lp_signoff_run,top)/power/instances.tsv \
	DROP_ENGINE_LIMITS=signoff/pyr_engine_lp.limits.toml DROP_TOP_LIMITS=signoff/pyr_top_lp.limits.toml \
	"SCAN_FINAL_SUMMARIES=--levels engine top $(call lp_chains,engine,$(LP_ENGINE)) $(call lp_chains,top,$(LP_TOP))" \
	"SCAN_FINAL_MODELS=--own tb/cells tb/macros checks/cells"
LP_OWN_CHECKS = $(OWN_CHECKS) flat-drop-solvers lp-spare-distance lp-spare-distance-fails check-floorplan-lp \
	check-floorplan-lp-fails eqcheck-lp-engine eqcheck-lp-top lp-gate-check lp-gate-check-fails
.PHONY: lp-own-checks
lp-own-checks:
	@$(MAKE) --no-print-directory own-checks $(LP_CHECK_VARIABLES) "OWN_CHECKS=$(LP_OWN_CHECKS)"

# Power of both levels by kind and unit, against release 1.3's, from the sign-off's per-instance files
LP_POWER = $(LP)/power
power_split = $(PYTHON) flow/common/power_split.py --instances $(2)/power/instances.tsv --activity $(2)/activity/activity.tcl \
	--netlist $(3) --name $(1) --out $(LP_POWER)/$(1).tsv $(4)
LP_TOP_MACROS = --macro-mw fakeram_256x128=5 fakeram7_64x256=5 --clocks clk pclk --block-report pyr_engine=$(1)
.PHONY: lp-power
lp-power:
	@mkdir -p $(LP_POWER)
	@$(call power_split,release-1.3-engine,$(BUILD)/signoff/pyr_engine_eco,$(ECO)/pyr_engine/final/pyr_engine.v,--macro-mw fakeram7_128x64=3)
	@$(call power_split,release-1.3-top,$(BUILD)/signoff/pyr_top_metal,$(METAL)/pyr_top/final/pyr_top.v,\
		$(call LP_TOP_MACROS,$(BUILD)/signoff/pyr_engine_eco/report.json))
	@$(call power_split,lp-engine,$(BUILD)/signoff/pyr_engine_lp,$(LP_ENGINE)/final/pyr_engine.v,--macro-mw fakeram7_128x64=3)
	@$(call power_split,lp-top,$(BUILD)/signoff/pyr_top_lp,$(LP_TOP)/final/pyr_top.v,\
		$(call LP_TOP_MACROS,$(BUILD)/signoff/pyr_engine_lp/report.json))

# The cells alone of each level at least 10% below release 1.3's, from the splits of make lp-power
.PHONY: lp-cells-power
lp-cells-power: lp-power
	@engine=0; top=0; \
	$(PYTHON) flow/common/power_split.py --instances $(call lp_signoff_run,engine)/power/instances.tsv \
		--netlist $(LP_ENGINE)/final/pyr_engine.v --macro-mw fakeram7_128x64=3 --name lp-engine \
		--out $(LP_POWER)/lp-engine.tsv --against $(LP_POWER)/release-1.3-engine.tsv > $(LP_POWER)/lp-engine.log || engine=1; \
	tail -1 $(LP_POWER)/lp-engine.log; \
	$(PYTHON) flow/common/power_split.py --instances $(call lp_signoff_run,top)/power/instances.tsv \
		--netlist $(LP_TOP)/final/pyr_top.v $(call LP_TOP_MACROS,$(call lp_signoff_run,engine)/report.json) --name lp-top \
		--out $(LP_POWER)/lp-top.tsv --against $(LP_POWER)/release-1.3-top.tsv > $(LP_POWER)/lp-top.log || top=1; \
	tail -1 $(LP_POWER)/lp-top.log; \
	[ $$engine -eq 0 ] && [ $$top -eq 0 ]

# Whole sign-off of both levels, the engine first, then the own checks and the power split on them
.PHONY: lp-signoff-engine lp-signoff
lp-signoff-engine: lp-engine
	signoff run signoff/pyr_engine_lp.toml

lp-signoff: lp-top lp-signoff-engine
	signoff run signoff/pyr_top_lp.toml -j $(SIGNOFF_JOBS)
	@$(MAKE) --no-print-directory lp-own-checks
	@$(MAKE) --no-print-directory lp-power

# Hand-off views of the part, with abstracts of routing and cut obstructions alone and the places of its spares
LP_HANDOFF = $(LP_VARS) HANDOFF=$(BUILD)/handoff_lp HANDOFF_ROUTING_OBSTRUCTIONS=1
.PHONY: lp-handoff lp-handoff-fails lp-abstracts lp-abstracts-fails
lp-handoff: lp-top
	@$(MAKE) --no-print-directory handoff $(LP_HANDOFF)
	@for level in engine top; do folder=$$([ $$level = engine ] && echo $(LP_ENGINE) || echo $(LP_TOP)); \
		cp $$folder/spares.tsv $(BUILD)/handoff_lp/pyr_$$level/pyr_$${level}_spares.tsv || exit 1; \
		echo "handoff: the spare cells' places of pyr_$$level are in $(BUILD)/handoff_lp/pyr_$$level/pyr_$${level}_spares.tsv"; \
	done

lp-handoff-fails:
	@$(MAKE) --no-print-directory handoff-fails $(LP_HANDOFF)

# The part's and the grade's hand-off abstracts against release 1.3's, each with routing and cut obstructions alone
LP_ABSTRACTS = $(LP)/abstracts
lp_abstract_compare = $(PYTHON) checks/abstract_compare.py --before $(LP_ABSTRACTS)/release-1.3_$(1).lef --after $(2) \
	--name abstract-$(3)-$(1)
lp-abstracts:
	@mkdir -p $(LP_ABSTRACTS) $(CHECKS)
	@$(HANDOFF_ABSTRACT) --lef $(ECO)/pyr_engine/final/views/pyr_engine.lef --out $(LP_ABSTRACTS)/release-1.3_pyr_engine.lef
	@$(HANDOFF_ABSTRACT) --lef $(METAL)/pyr_top/final/views/pyr_top.lef --out $(LP_ABSTRACTS)/release-1.3_pyr_top.lef
	@status=0; for level in pyr_engine pyr_top; do \
		for part in lp:$(BUILD)/handoff_lp 1150:$(BUILD)/handoff_1150; do \
			name=$${part%%:*}; lef=$${part#*:}/$$level/$$level.lef; \
			$(HANDOFF_ABSTRACT) --lef $$lef --check || status=1; \
			$(call lp_abstract_compare,$$level,$$lef,$$name) || status=1; \
		done; \
	done; exit $$status

# An abstract that keeps the implant obstructions must fail the layer check
lp-abstracts-fails:
	@if $(HANDOFF_ABSTRACT) --lef $(LP_ENGINE)/final/views/pyr_engine.lef --check; then \
		echo "lp-abstracts-fails: the flow's own abstract passed"; exit 1; \
	else echo "lp-abstracts-fails: the flow's own abstract, with its implant obstructions, failed as it must"; fi

# The macro gates' enable paths and the macros' inputs of both levels after placement, the clock tree and
# extraction, at the slow corner
LP_PATHS = $(LP)/paths
LP_TOP_BLOCK = BLOCK_LEFS=$(LP_ENGINE)/final/views/pyr_engine.lef BLOCK_LIBS=$(LP_ENGINE)/final/views/pyr_engine_CORNER.lib
.PHONY: lp-paths
lp-paths: lp-top
	@mkdir -p $(LP_PATHS)
	@for run in pyr_engine:$(LP_ENGINE) pyr_top:$(LP_TOP); do level=$${run%%:*}; folder=$${run#*:}; \
		extra=$$([ $$level = pyr_top ] && echo "$(LP_TOP_BLOCK)"); \
		for stage in placed clocked final; do \
			db=$$folder/$$stage.odb; spef=; \
			[ $$stage = final ] && db=$$folder/final/$$level.odb && spef=PATHS_SPEF=$$folder/final/$${level}_slow.spef; \
			env $(LAYOUT_ENV) $$extra $$spef PATHS_LIST=flow/$${level}_lp/paths.tcl SDC=constraints/$$level/func.sdc \
				PATHS_STAGE=$$stage PATHS_DB=$$db PATHS_OUT=$(LP_PATHS)/$${level}_$$stage.tsv \
				$(call layout,flow/common/hard_paths.tcl) > $(LP_PATHS)/$${level}_$$stage.log 2>&1 \
				|| { tail -3 $(LP_PATHS)/$${level}_$$stage.log; exit 1; }; \
		done; \
	done
	@cat $(LP_PATHS)/pyr_engine_{placed,clocked,final}.tsv $(LP_PATHS)/pyr_top_{placed,clocked,final}.tsv | tee $(LP_PATHS)/paths.tsv

# Pictures of the routed levels: the macro clock gates marked in one colour and the spare cells in another
.PHONY: lp-pictures
lp-pictures: lp-top
	@for run in pyr_engine:$(LP_ENGINE):640: pyr_top:$(LP_TOP):800:$(LP_ENGINE)/final/views/pyr_engine.lef; do \
		IFS=: read level folder width block <<< "$$run"; \
		$(STAGE) --name picture-$$level-lp --stamp $$folder/.picture_routed.stamp --log $$folder/logs/picture_routed.log \
			--inputs $$folder/final/$$level.def $$block flow/common/picture.tcl --outputs doc/images/$${level}_lp_routed.png \
			-- env $(PICTURE_ENV) PICTURE_DEF=$$folder/final/$$level.def PICTURE=doc/images/$${level}_lp_routed.png \
			BLOCK_LEFS="$$block" PICTURE_WIDTH=$$width "PICTURE_HIGHLIGHT=spare_*" "PICTURE_MARKED=*u_macro_gate*" \
			openroad -no_init -exit flow/common/picture.tcl || exit 1; \
	done

.DEFAULT_GOAL := $(LP_DEFAULT_GOAL)
