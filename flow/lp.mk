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
# inferred register clock gates: the ASAP7 gate cell, and the fewest bits that share an enable
LP_GATE_CELL     := ICGx1_ASAP7_75t_R
LP_GATE_MIN_BITS := 4
LP_GATE_OPTIONS  :=
LP_ENGINE_STAGES := flow/pyr_engine_lp/stages.toml
LP_TOP_STAGES    := flow/pyr_top_lp/stages.toml

# The release's make rules on the part's build folders, sources and settings, with release 1.3's constraints;
# the spare cells, the fixed pins and the macro gates' placement reach the part's stages alone
LP_VARS = ENGINE=$(LP_ENGINE) TOP=$(LP_TOP) \
	"ENGINE_RTL=$(LP_ENGINE_RTL)" "ENGINE_INCLUDE=$(LP_SRC)/rtl/common $(LP_SRC)/rtl/engine" \
	"TOP_RTL=$(LP_TOP_RTL)" "TOP_INCLUDE=$(LP_SRC)/rtl/common $(LP_SRC)/rtl/engine $(LP_SRC)/rtl/top" \
	ENGINE_SETTINGS=flow/pyr_engine_lp/floorplan.toml ENGINE_STAGES=$(LP_ENGINE_STAGES) \
	TOP_SETTINGS=flow/pyr_top_lp/floorplan.toml TOP_STAGES=$(LP_TOP_STAGES) \
	"LAYOUT_EXTRA_INPUTS=flow/common/spares.tcl flow/common/pins_from_def.py flow/pyr_engine_1150/pins.tcl \
	flow/pyr_top_1150/pins.tcl flow/common/macro_gates.tcl" \
	"SYNTH_EXTRA=SYNTH_CLOCK_GATE_CELL=$(LP_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) \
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

.DEFAULT_GOAL := $(LP_DEFAULT_GOAL)
