# Release 1.6: the two-engine derivative, a top of its own on the part's engine

DUAL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

DUAL     := $(BUILD)/dual
DUAL_SRC := $(DUAL)/src
# the part's patches, then the derivative's RTL and its bench
DUAL_PATCHES := $(LP_PATCHES) eco/dual_rtl.patch eco/dual_tb.patch
DUAL_TOP := $(BUILD)/pyr_top_dual
# the engine as its hand-off delivers it
DUAL_ENGINE_VIEWS ?= $(BUILD)/handoff_lp/pyr_engine
DUAL_TOP_RTL = $(call design_files,pyr_top_dual)
DUAL_TOP_SETTINGS := flow/pyr_top_dual/floorplan.toml
DUAL_TOP_STAGES   := flow/pyr_top_dual/stages.toml
# the router's noise cures stay on: with them release 1.3's top read -78.5 ps of coupled setup at SS, and the
# part's top without them -111.9 ps (make xtalk)
DUAL_HOOK ?=

# The top's targets take the delivered views and GDS and build no engine stage, so that no setting of the
# derivative reaches the released engine's layout
DUAL_VARS = ENGINE=$(LP_ENGINE) TOP=$(DUAL_TOP) ENGINE_VIEW_DIR=$(DUAL_ENGINE_VIEWS) ENGINE_VIEW_TARGET=kit \
	TOP_ENGINE_GDS_TARGET=kit ENGINE_GDS=$(DUAL_ENGINE_VIEWS)/pyr_engine.gds \
	"ENGINE_RTL=$(LP_ENGINE_RTL)" "ENGINE_INCLUDE=$(LP_SRC)/rtl/common $(LP_SRC)/rtl/engine" \
	"TOP_RTL=$(DUAL_TOP_RTL)" "TOP_INCLUDE=$(DUAL_SRC)/rtl/common $(DUAL_SRC)/rtl/engine $(DUAL_SRC)/rtl/top" \
	ENGINE_SETTINGS=flow/pyr_engine_lp/floorplan.toml ENGINE_STAGES=$(LP_ENGINE_STAGES) \
	TOP_SETTINGS=$(DUAL_TOP_SETTINGS) TOP_STAGES=$(DUAL_TOP_STAGES) \
	"LAYOUT_EXTRA_INPUTS=flow/common/spares.tcl flow/common/macro_gates.tcl $(DUAL_HOOK)" LAYOUT_EXTRA=LAYOUT_HOOK=$(DUAL_HOOK) \
	BREAK_OPTIONS=--at-register "SYNTH_EXTRA=SYNTH_CLOCK_GATE_CELL=$(LP_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) \
	SYNTH_CLOCK_GATE_OPTIONS='$(LP_GATE_OPTIONS)'"
dual_make = $(MAKE) --no-print-directory $(1) $(DUAL_VARS)

.PHONY: dual-sources dual-engine-views dual-place dual-top dual on-dual-%

# Frozen sources with the part's patches and the derivative's, in a copy of their own
dual-sources:
	@$(STAGE) --name dual-sources --stamp $(DUAL_SRC)/.stamp --outputs $(DUAL_SRC)/rtl/top/pyr_top.sv \
		--inputs flow/eco/sources.py $(DUAL_PATCHES) $(LP_FROZEN) -- $(PYTHON) flow/eco/sources.py --out $(DUAL_SRC) $(DUAL_PATCHES)

# The part's hand-off, whose engine views the derivative's top reads; CI places the top on the placed engine's
dual-engine-views:
	@$(MAKE) --no-print-directory $(if $(filter $(LP_ENGINE)/views,$(DUAL_ENGINE_VIEWS)),on-lp-views-engine,lp-handoff)

dual-place: dual-sources dual-engine-views
	@$(call dual_make,place-top)

dual-top: dual-sources dual-engine-views
	@$(call dual_make,top-final)

dual: dual-top

# Any of release 1.3's targets on the derivative's folders, settings and sources
on-dual-%: dual-sources dual-engine-views
	@$(call dual_make,$*)

# Power of the derivative's top by kind and unit, against the part's top, from the sign-off's per-instance file
DUAL_POWER := $(DUAL)/power
DUAL_SIGNOFF := $(BUILD)/signoff/pyr_top_dual
.PHONY: dual-power dual-signoff dual-pictures
dual-power:
	@mkdir -p $(DUAL_POWER)
	@$(PYTHON) flow/common/power_split.py --instances $(DUAL_SIGNOFF)/power/instances.tsv \
		--activity $(DUAL_SIGNOFF)/activity/activity.tcl --netlist $(DUAL_TOP)/final/pyr_top.v --name dual-top \
		--out $(DUAL_POWER)/dual-top.tsv $(call LP_TOP_MACROS,$(BUILD)/signoff/pyr_engine_lp/report.json) \
		$(if $(wildcard $(LP_POWER)/lp-top.tsv),--against $(LP_POWER)/lp-top.tsv) | tee $(DUAL_POWER)/dual-top.log

# Whole sign-off of the derivative's top on the part's signed-off engine, then its own checks and power split
dual-signoff: dual-top
	signoff run signoff/pyr_top_dual.toml -j $(SIGNOFF_JOBS) --out $(DUAL_SIGNOFF)
	@$(MAKE) --no-print-directory dual-own-checks
	@$(MAKE) --no-print-directory dual-power

# Picture of the routed top, the macro gates and the spare cells marked
DUAL_PICTURE ?= doc/images/pyr_top_dual_routed.png
dual-pictures: dual-top
	@$(STAGE) --name picture-pyr_top-dual --stamp $(DUAL_TOP)/.picture_routed.stamp --log $(DUAL_TOP)/logs/picture_routed.log \
		--inputs $(DUAL_TOP)/final/pyr_top.def $(DUAL_ENGINE_VIEWS)/pyr_engine.lef flow/common/picture.tcl \
		--outputs $(DUAL_PICTURE) \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(DUAL_TOP)/final/pyr_top.def PICTURE=$(DUAL_PICTURE) \
		BLOCK_LEFS="$(DUAL_ENGINE_VIEWS)/pyr_engine.lef" PICTURE_WIDTH=640 "PICTURE_HIGHLIGHT=spare_*" \
		"PICTURE_MARKED=*u_macro_gate*" openroad -no_init -exit flow/common/picture.tcl

.DEFAULT_GOAL := $(DUAL_DEFAULT_GOAL)
