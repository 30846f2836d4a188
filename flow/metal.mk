# Release 1.3: the revision in ID, by a metal-only ECO on release 1.2's top

METAL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

METAL     := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(ECO_PATCHES) eco/revision_rtl.patch eco/revision_tb.patch
METAL_TOP_RTL = $(addprefix $(METAL_SRC)/,$(call design_files,pyr_top))
METAL_TOP := $(METAL)/pyr_top
# release 1.2's final top, the start, named apart from ECO_TOP, which the own checks point at release 1.3's top
METAL_START := $(ECO)/pyr_top

.PHONY: metal-sources synth-metal-top

# Frozen sources with release 1.2's patches and then release 1.3's applied, in a copy
metal-sources:
	@$(STAGE) --name metal-sources --stamp $(METAL_SRC)/.stamp --inputs flow/eco/sources.py $(METAL_PATCHES) \
		$(shell find rtl tb -type f) --outputs $(METAL_SRC)/rtl/top/pyr_registers.sv \
		-- $(PYTHON) flow/eco/sources.py --out $(METAL_SRC) $(METAL_PATCHES)

# The patched top with the release's synthesis settings
synth-metal-top: metal-sources kit
	@$(STAGE) --name synth-metal-top --stamp $(METAL_TOP)/synth/.stamp --log $(METAL_TOP)/synth/synth.log \
		--inputs $(SYNTH_SCRIPT) $(METAL_TOP_RTL) $(TOP_SDC) $(KIT)/MANIFEST --outputs $(METAL_TOP)/synth/pyr_top.v \
		-- $(call synthesize,pyr_top,$(METAL_TOP)/synth,$(METAL_TOP_RTL),$(TOP_SDC),pyr_engine,$(METAL_SRC)/rtl/common $(METAL_SRC)/rtl/engine $(METAL_SRC)/rtl/top)


.PHONY: metal-edits metal-edits-fails metal-top metal-top-final metal eqcheck-metal-top eqcheck-metal-fails check-floorplan-metal \
	metal-paths metal-own-checks metal-pictures metal-handoff metal-handoff-fails metal-signoff signoff-release-1.2

# The fix on release 1.2's final top netlist, mapped onto one spare group and proved before it is written
METAL_EDIT_INPUTS = flow/eco/metal.py flow/eco/functional.py flow/eco/layout.py flow/pyr_top/metal.toml \
	$(METAL_START)/final/pyr_top.v $(METAL_TOP)/synth/pyr_top.v $(METAL_START)/final/pyr_top.def $(METAL_START)/spares/spares.tsv \
	$(ECO_TOP_BLOCK)
metal_edit = $(PYTHON) flow/eco/metal.py --old $(METAL_START)/final/pyr_top.v --new $(METAL_TOP)/synth/pyr_top.v \
	--def $(METAL_START)/final/pyr_top.def --lef $(ECO_CELL_LEFS) $(ECO_TOP_BLOCK) --liberty $(ECO_LIBERTY) \
	--settings flow/pyr_top/metal.toml --spares $(METAL_START)/spares/spares.tsv

metal-edits: synth-metal-top eco-top-final
	@$(STAGE) --name metal-edits-top --stamp $(METAL_TOP)/edits/.stamp --log $(METAL_TOP)/logs/edits.log \
		--inputs $(METAL_EDIT_INPUTS) --outputs $(METAL_TOP)/edits/edits.tcl $(METAL_TOP)/spares.tsv \
		-- $(metal_edit) --tcl $(METAL_TOP)/edits/edits.tcl --report $(METAL_TOP)/edits/report.txt \
		--table $(METAL_TOP)/spares.tsv
	@sed -n '/^Group/,/^$$/p' $(METAL_TOP)/edits/report.txt

# A gate mapped onto the wrong master must stop the edit script before it writes anything
metal-edits-fails:
	@mkdir -p $(FIXTURES)/metal
	@rm -f $(FIXTURES)/metal/edits.tcl
	@if $(metal_edit) --tcl $(FIXTURES)/metal/edits.tcl --report $(FIXTURES)/metal/report.txt \
		--table $(FIXTURES)/metal/spares.tsv --break-gate > $(FIXTURES)/metal/edits.log 2>&1; then \
		echo "metal-edits-fails: the wrongly mapped gate passed"; exit 1; \
	elif [ -e $(FIXTURES)/metal/edits.tcl ]; then echo "metal-edits-fails: edits were written"; exit 1; \
	elif grep -q "differ from" $(FIXTURES)/metal/edits.log; then \
		grep -e "breaking" -e "ERROR" $(FIXTURES)/metal/edits.log; \
		echo "metal-edits-fails: the proof stopped the wrongly mapped gate, as it must"; \
	else tail -3 $(FIXTURES)/metal/edits.log; echo "metal-edits-fails: the script stopped for another reason"; exit 1; fi

# The edits on release 1.2's final top database, every other net held; then the splice and the final database
# Expanded where used, because the Makefile sets STAGE_COMMON after it includes this file
METAL_STAGE_FILES = flow/eco/metal.tcl flow/eco/edits.tcl flow/eco/layout.py $(STAGE_COMMON)
METAL_TOP_ENV = $(subst LEVEL_BUILD=$(ECO_TOP),LEVEL_BUILD=$(METAL_TOP),$(ECO_TOP_ENV))
metal-top: metal-edits
	@$(STAGE) --name metal-route-top --stamp $(METAL_TOP)/work/.stamp --log $(METAL_TOP)/logs/metal.log \
		--inputs $(METAL_START)/final/pyr_top.odb $(METAL_TOP)/edits/edits.tcl $(METAL_STAGE_FILES) \
		flow/pyr_top/stages.toml $(ECO_TOP_BLOCK) \
		--outputs $(METAL_TOP)/work/unrouted.def $(METAL_TOP)/work/routed_scratch.def $(METAL_TOP)/work/touched.txt \
		-- env $(METAL_TOP_ENV) LEVEL_STAGES=flow/pyr_top/stages.toml ECO_START=$(METAL_START)/final/pyr_top.odb \
		ECO_OUT=$(METAL_TOP)/work ECO_EDITS=$(METAL_TOP)/edits/edits.tcl $(call layout,flow/eco/metal.tcl)
	$(call eco_finish,pyr_top,$(METAL_TOP),$(METAL_START),$(METAL_TOP_ENV),$(ECO_TOP_BLOCK),flow/pyr_top/stages.toml)
	@cp $(METAL_START)/scan_chains.tsv $(METAL_START)/scan_chains_summary.tsv $(METAL_TOP)/

# GDS of the top with release 1.2's engines, and its views, each corner in a session of its own
METAL_TOP_VIEWS := $(METAL_TOP)/final/views
metal-top-final: metal-top
	@$(STAGE) --name metal-gds-top --stamp $(METAL_TOP)/.gds.stamp --log $(METAL_TOP)/logs/gds.log \
		--inputs $(METAL_TOP)/final/pyr_top.def $(ECO_ENGINE)/final/pyr_engine.gds $(ECO_TOP_BLOCK) flow/common/gds.py \
		$(KIT)/MANIFEST --outputs $(METAL_TOP)/final/pyr_top.gds \
		-- $(call merge_gds,$(METAL_TOP)/final/pyr_top.def,$(METAL_TOP)/final/pyr_top.gds,$(ENGINE_GDS_FILES) $(ECO_ENGINE)/final/pyr_engine.gds,$(ECO_TOP_BLOCK))
	@mkdir -p $(METAL_TOP_VIEWS)
	@$(PYTHON) flow/common/strip_sdc.py $(TOP_SDC) $(METAL_TOP_VIEWS)/func_views.sdc
	@for corner in slow typical fast; do \
		$(STAGE) --name metal-views-top-$$corner --stamp $(METAL_TOP_VIEWS)/.$$corner.stamp \
			--log $(METAL_TOP)/logs/views_$$corner.log \
			--inputs $(METAL_TOP)/final/pyr_top.odb $(METAL_TOP)/final/pyr_top_$$corner.spef \
			$(ECO_ENGINE_VIEWS)/pyr_engine_$$corner.lib $(METAL_TOP_VIEWS)/func_views.sdc flow/common/setup.tcl \
			flow/common/views.tcl --outputs $(METAL_TOP_VIEWS)/pyr_top_$$corner.lib \
			-- env $(METAL_TOP_ENV) FLOW_CORNER=$$corner VIEW_SDC=$(METAL_TOP_VIEWS)/func_views.sdc \
			VIEW_DB=$(METAL_TOP)/final/pyr_top.odb VIEW_SPEF=$(METAL_TOP)/final/pyr_top_$$corner.spef \
			VIEW_DIR=$(METAL_TOP_VIEWS) $(call layout,flow/common/views.tcl) || exit 1; \
	done

metal: eco-engine-final metal-top-final

# Slack and wire of the fix's paths, setup at the slow corner and hold at the fast one
metal-paths: metal-top
	@$(STAGE) --name metal-paths-top --stamp $(METAL_TOP)/.paths.stamp --log $(METAL_TOP)/reports/fix_paths.rpt \
		--inputs $(METAL_TOP)/final/pyr_top.odb $(METAL_TOP)/final/pyr_top_slow.spef $(METAL_TOP)/final/pyr_top_fast.spef \
		$(METAL_TOP)/edits/edits.tcl flow/eco/fix_paths.tcl $(TOP_SDC) $(FLOW_COMMON) \
		-- env $(METAL_TOP_ENV) "FLOW_CORNERS=slow fast" FIX_DB=$(METAL_TOP)/final/pyr_top.odb \
		FIX_SPEF=$(METAL_TOP)/final/pyr_top_CORNER.spef ECO_EDITS=$(METAL_TOP)/edits/edits.tcl \
		$(call layout,flow/eco/fix_paths.tcl)
	@grep "^fix_paths:" $(METAL_TOP)/reports/fix_paths.rpt

# Equivalence of the top after the fix with the patched RTL in functional mode, the engines compared at their pins
# from both resets, since without them the proof finds no pairing of the registers for a netlist that differs
METAL_EQUIVALENCE_OPTIONS = --clock pclk --constant test_mode=0 --blackbox pyr_engine --several-clocks --allow-x \
	--budget 1800 --reset rst_n=0 --reset presetn=0
eqcheck-metal-top: synth-metal-top
	@$(STAGE) --name eqcheck-metal-top --stamp $(METAL_TOP)/.eqcheck.stamp --log $(METAL_TOP)/logs/eqcheck.log \
		--inputs $(METAL_TOP)/final/pyr_top.v $(METAL_TOP)/synth/pyr_top.v $(METAL_TOP_RTL) $(EQCHECK_SCRIPT) $(KIT)/MANIFEST \
		-- $(equivalence) --top pyr_top --netlist $(METAL_TOP)/final/pyr_top.v --work $(METAL_TOP)/eqcheck \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(METAL_TOP)/synth/stages --rtl $(METAL_TOP_RTL) \
		$(METAL_EQUIVALENCE_OPTIONS)

# Release 1.2's top, without the fix, must fail the same proof against release 1.3's RTL
eqcheck-metal-fails: synth-metal-top
	@mkdir -p $(FIXTURES)/metal_eqcheck
	@$(equivalence) --top pyr_top --netlist $(METAL_START)/final/pyr_top.v --work $(FIXTURES)/metal_eqcheck/work \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(METAL_TOP)/synth/stages --rtl $(METAL_TOP_RTL) \
		$(METAL_EQUIVALENCE_OPTIONS) > $(FIXTURES)/metal_eqcheck/eqcheck.log 2>&1; status=$$?; tail -1 $(FIXTURES)/metal_eqcheck/eqcheck.log; \
	if [ $$status -eq 1 ]; then echo "eqcheck-metal-fails: release 1.2's top failed as it must"; \
	else echo "eqcheck-metal-fails: MISS, exit $$status"; exit 1; fi

# Floorplan and scan targets on release 1.3's layouts
check-floorplan-metal:
	$(PYTHON) flow/check_floorplan.py --engine $(ENGINE) --top $(TOP) --engine-views $(ECO_ENGINE_VIEWS) \
		--engine-def $(ECO_ENGINE)/final/pyr_engine.def --top-def $(METAL_TOP)/final/pyr_top.def \
		--top-table $(METAL_TOP)/scan_chains.tsv

# The project's own checks on release 1.3's levels: release 1.2's checks, with the top after the fix
METAL_CHECK_VARIABLES = $(subst $(ECO_TOP)/,$(METAL_TOP)/,$(subst pyr_top_eco,pyr_top_metal,$(ECO_CHECK_VARIABLES))) \
	ECO_TOP=$(METAL_TOP)
METAL_OWN_CHECKS = $(OWN_CHECKS) flat-drop-solvers spare-distance spare-distance-fails abstract-compare \
	abstract-compare-fails check-floorplan-metal eqcheck-metal-top eqcheck-metal-fails metal-edits-fails

metal-own-checks:
	@$(MAKE) --no-print-directory own-checks $(METAL_CHECK_VARIABLES) "OWN_CHECKS=$(METAL_OWN_CHECKS)"

# Pictures of the top after the fix, the spares it took and its nets marked: the whole top, and the fix close up
METAL_PICTURE_WINDOW ?= 30 92 72 116
METAL_PICTURE_ENV = $(PICTURE_ENV) PICTURE_DEF=$(METAL_TOP)/final/pyr_top.def BLOCK_LEFS=$(ECO_TOP_BLOCK) \
	"PICTURE_HIGHLIGHT=spare_*" "PICTURE_MARKED=$$(awk -F'\t' 'NR > 2 && $$7 != "free" {print $$2}' $(METAL_TOP)/spares.tsv)" \
	"PICTURE_MARKED_NETS=metal_*"
metal-pictures: metal-top
	@$(STAGE) --name picture-top-metal --stamp $(METAL_TOP)/.picture.stamp --log $(METAL_TOP)/logs/picture.log \
		--inputs $(METAL_TOP)/final/pyr_top.def $(METAL_TOP)/spares.tsv $(ECO_TOP_BLOCK) flow/common/picture.tcl \
		--outputs doc/images/pyr_top_metal_routed.png \
		-- env $(METAL_PICTURE_ENV) PICTURE=doc/images/pyr_top_metal_routed.png PICTURE_WIDTH=800 \
		openroad -no_init -exit flow/common/picture.tcl
	@$(STAGE) --name picture-top-metal-fix --stamp $(METAL_TOP)/.picture_fix.stamp --log $(METAL_TOP)/logs/picture_fix.log \
		--inputs $(METAL_TOP)/final/pyr_top.def $(METAL_TOP)/spares.tsv $(ECO_TOP_BLOCK) flow/common/picture.tcl \
		--outputs doc/images/pyr_top_metal_fix.png \
		-- env $(METAL_PICTURE_ENV) PICTURE=doc/images/pyr_top_metal_fix.png PICTURE_WIDTH=640 \
		"PICTURE_WINDOW=$(METAL_PICTURE_WINDOW)" openroad -no_init -exit flow/common/picture.tcl

# Hand-off views of release 1.3's levels, with the spare tables and the spares that the fix took
METAL_HANDOFF = HANDOFF_ENGINE_BUILD=$(ECO_ENGINE) HANDOFF_TOP_BUILD=$(METAL_TOP) HANDOFF_BUILDS=metal
metal-handoff:
	@$(MAKE) --no-print-directory handoff $(METAL_HANDOFF)
	@cp $(ECO_ENGINE)/spares/spares.tsv $(HANDOFF)/pyr_engine/pyr_engine_spares.tsv
	@cp $(METAL_TOP)/spares.tsv $(HANDOFF)/pyr_top/pyr_top_spares.tsv
	@echo "handoff: the spare cells' places are in $(HANDOFF)/pyr_engine/pyr_engine_spares.tsv and $(HANDOFF)/pyr_top/pyr_top_spares.tsv, the top's with the cells that the fix took"

metal-handoff-fails:
	@$(MAKE) --no-print-directory handoff-fails $(METAL_HANDOFF)

# Whole sign-off of release 1.3: release 1.2's engine, then the top after the fix, then the project's own checks
metal-signoff: metal
	signoff run signoff/pyr_engine_eco.toml
	signoff run signoff/pyr_top_metal.toml -j $(SIGNOFF_JOBS)
	@$(MAKE) --no-print-directory metal-own-checks

# Release 1.2's own sign-off, on its layouts as make builds them
signoff-release-1.2: eco-signoff

.DEFAULT_GOAL := $(METAL_DEFAULT_GOAL)
