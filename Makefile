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

# Sources as each level's design description lists them
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
ENGINE_RTL ?= $(call design_files,pyr_engine)
TOP_RTL    ?= $(call design_files,pyr_top)
ENGINE_SDC ?= constraints/pyr_engine/func.sdc
TOP_SDC    ?= constraints/pyr_top/func.sdc

# Settings that every layout stage reads
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) PNR_THREADS=$(PNR_THREADS) FLOW_DIR=flow
FLOW_COMMON := flow/common/setup.tcl flow/common/checks.tcl
ENGINE_ENV = $(LAYOUT_ENV) LEVEL_BUILD=$(ENGINE) LEVEL_SETTINGS=flow/pyr_engine/floorplan.toml \
	LEVEL_FLOW=flow/pyr_engine DESIGN=pyr_engine SDC=$(ENGINE_SDC) NETLIST=$(ENGINE)/synth/pyr_engine.v
TOP_ENV = $(LAYOUT_ENV) LEVEL_BUILD=$(TOP) LEVEL_SETTINGS=flow/pyr_top/floorplan.toml \
	LEVEL_FLOW=flow/pyr_top DESIGN=pyr_top SDC=$(TOP_SDC) NETLIST=$(TOP)/synth/pyr_top.v \
	ENGINE_LEF=$(ENGINE)/views/pyr_engine.lef BLOCK_LEFS=$(ENGINE)/views/pyr_engine.lef \
	BLOCK_LIBS=$(ENGINE)/views/pyr_engine_slow.lib

.PHONY: all kit synth-engine synth-top floorplan-engine place-engine views-engine floorplan-top place-top \
	engine top pictures eqcheck check-floorplan check-floorplan-fails check-withdrawn check-withdrawn-fails \
	check-withdrawn-link check-stages-fail eqcheck-fails log-excerpts early ci clean

all: place-top pictures

# Kit copy without the withdrawn macro
kit:
	@$(STAGE) --name kit --stamp $(KIT)/.stamp --inputs flow/common/kit.py --outputs $(KIT)/MANIFEST \
		-- $(PYTHON) flow/common/kit.py --out $(KIT)

# Synthesis of each level; the top keeps the engine as a black box
synth-engine: kit
	@$(STAGE) --name synth-engine --stamp $(ENGINE)/synth/.stamp --log $(ENGINE)/synth/synth.log \
		--inputs $(SYNTH_SCRIPT) $(ENGINE_RTL) $(ENGINE_SDC) $(KIT)/MANIFEST --outputs $(ENGINE)/synth/pyr_engine.v \
		-- $(call synthesize,pyr_engine,$(ENGINE)/synth,$(ENGINE_RTL),$(ENGINE_SDC),,rtl/common rtl/engine)

synth-top: kit
	@$(STAGE) --name synth-top --stamp $(TOP)/synth/.stamp --log $(TOP)/synth/synth.log \
		--inputs $(SYNTH_SCRIPT) $(TOP_RTL) $(TOP_SDC) $(KIT)/MANIFEST --outputs $(TOP)/synth/pyr_top.v \
		-- $(call synthesize,pyr_top,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC),pyr_engine,rtl/common rtl/engine rtl/top)

# Engine layout through placement, and its views
floorplan-engine: synth-engine
	@$(STAGE) --name floorplan-engine --stamp $(ENGINE)/.floorplan.stamp --log $(ENGINE)/logs/floorplan.log \
		--inputs $(ENGINE)/synth/pyr_engine.v $(ENGINE_SDC) $(FLOW_COMMON) flow/common/floorplan.tcl \
		flow/common/floorplan.py flow/common/scan_swap.tcl flow/pyr_engine/floorplan.toml flow/pyr_engine/pdn.tcl flow/common/rails.tcl \
		--outputs $(ENGINE)/floorplan.odb $(ENGINE)/floorplan.def \
		-- env $(ENGINE_ENV) $(call layout,flow/common/floorplan.tcl)

place-engine: floorplan-engine
	@$(STAGE) --name place-engine --stamp $(ENGINE)/.place.stamp --log $(ENGINE)/logs/place.log \
		--inputs $(ENGINE)/floorplan.odb $(ENGINE_SDC) $(FLOW_COMMON) flow/common/place.tcl \
		flow/common/scan_stitch.tcl flow/common/timing_report.tcl flow/pyr_engine/floorplan.toml \
		--outputs $(ENGINE)/placed.odb $(ENGINE)/placed.def $(ENGINE)/scan_chains.tsv \
		-- env $(ENGINE_ENV) $(call layout,flow/common/place.tcl)
	@cat $(ENGINE)/reports/placed_timing.rpt | head -4

ENGINE_VIEWS := $(foreach corner,slow typical fast,$(ENGINE)/views/pyr_engine_$(corner).lib)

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

# Top layout on the engine's views
floorplan-top: synth-top views-engine
	@$(STAGE) --name floorplan-top --stamp $(TOP)/.floorplan.stamp --log $(TOP)/logs/floorplan.log \
		--inputs $(TOP)/synth/pyr_top.v $(TOP_SDC) $(FLOW_COMMON) flow/common/floorplan.tcl flow/common/floorplan.py \
		flow/common/scan_swap.tcl flow/pyr_top/floorplan.toml flow/pyr_top/pdn.tcl flow/common/rails.tcl \
		$(ENGINE)/views/pyr_engine.lef $(ENGINE)/views/pyr_engine_slow.lib \
		--outputs $(TOP)/floorplan.odb $(TOP)/floorplan.def \
		-- env $(TOP_ENV) $(call layout,flow/common/floorplan.tcl)

place-top: floorplan-top
	@$(STAGE) --name place-top --stamp $(TOP)/.place.stamp --log $(TOP)/logs/place.log \
		--inputs $(TOP)/floorplan.odb $(TOP_SDC) $(FLOW_COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl \
		flow/common/timing_report.tcl flow/pyr_top/floorplan.toml $(ENGINE)/views/pyr_engine_slow.lib \
		--outputs $(TOP)/placed.odb $(TOP)/placed.def $(TOP)/scan_chains.tsv \
		-- env $(TOP_ENV) $(call layout,flow/common/place.tcl)
	@cat $(TOP)/reports/placed_timing.rpt | head -4

top: place-top

# Pictures of the placed levels
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT)

pictures: place-top
	@mkdir -p doc/images
	@$(STAGE) --name picture-engine --stamp $(ENGINE)/.picture.stamp --log $(ENGINE)/logs/picture.log \
		--inputs $(ENGINE)/placed.def flow/common/picture.tcl --outputs doc/images/pyr_engine_placed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(ENGINE)/placed.def PICTURE=doc/images/pyr_engine_placed.png \
		PICTURE_WIDTH=480 openroad -no_init -exit flow/common/picture.tcl
	@$(STAGE) --name picture-top --stamp $(TOP)/.picture.stamp --log $(TOP)/logs/picture.log \
		--inputs $(TOP)/placed.def $(ENGINE)/views/pyr_engine.lef flow/common/picture.tcl \
		--outputs doc/images/pyr_top_placed.png \
		-- env $(PICTURE_ENV) PICTURE_DEF=$(TOP)/placed.def PICTURE=doc/images/pyr_top_placed.png \
		BLOCK_LEFS=$(ENGINE)/views/pyr_engine.lef PICTURE_WIDTH=800 openroad -no_init -exit flow/common/picture.tcl

# Equivalence of the placed, stitched engine with its RTL in functional mode
eqcheck: place-engine
	@$(STAGE) --name eqcheck --stamp $(ENGINE)/.eqcheck.stamp --log $(ENGINE)/logs/eqcheck.log \
		--inputs $(ENGINE)/placed.v $(ENGINE_RTL) $(EQCHECK_SCRIPT) $(KIT)/MANIFEST \
		-- $(equivalence) --top pyr_engine --netlist $(ENGINE)/placed.v --work $(ENGINE)/eqcheck \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(ENGINE)/synth/stages --rtl $(ENGINE_RTL)

# A netlist with one wrong gate must fail the proof
eqcheck-fails: place-engine
	@mkdir -p $(BUILD)/checks
	$(PYTHON) flow/common/break_netlist.py $(ENGINE)/placed.v $(BUILD)/checks/broken_engine.v
	@$(equivalence) --top pyr_engine --netlist $(BUILD)/checks/broken_engine.v --work $(BUILD)/checks/eqcheck \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(ENGINE)/synth/stages --rtl $(ENGINE_RTL) \
		> $(BUILD)/checks/eqcheck.log 2>&1; status=$$?; tail -1 $(BUILD)/checks/eqcheck.log; \
	if [ $$status -eq 1 ]; then echo "eqcheck-fails: the broken netlist failed as it must"; \
	else echo "eqcheck-fails: MISS, exit $$status"; exit 1; fi

# Floorplan and scan targets, and a broken copy that must fail them
check-floorplan:
	$(PYTHON) flow/check_floorplan.py --engine $(ENGINE) --top $(TOP)

check-floorplan-fails:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) flow/common/break_floorplan.py $(ENGINE) $(TOP) $(BUILD)/checks/broken
	@if $(PYTHON) flow/check_floorplan.py --engine $(BUILD)/checks/broken/pyr_engine --top $(BUILD)/checks/broken/pyr_top \
		> $(BUILD)/checks/broken.log 2>&1; then \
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

# Short excerpts of the stage logs, kept beside the tools
log-excerpts:
	$(PYTHON) tools/excerpts.py $(BUILD) tools/logs

# Constraints and taps of both levels before routing
early: place-engine place-top
	signoff run signoff/pyr_engine.toml --early $(ENGINE)/placed.def
	signoff run signoff/pyr_top.toml --early $(TOP)/placed.def

# What CI runs, from an empty build folder; every step runs, and any failure fails the whole
CI_STEPS := \
	"signoff run signoff/pyr_engine.toml --only lock,design,bench" \
	"signoff run signoff/pyr_top.toml --only lock,design,bench" \
	"$(MAKE) --no-print-directory check-withdrawn-link check-withdrawn-fails" \
	"$(MAKE) --no-print-directory place-engine" \
	"$(MAKE) --no-print-directory check-stages-fail" \
	"$(MAKE) --no-print-directory eqcheck" \
	"$(MAKE) --no-print-directory eqcheck-fails" \
	"$(MAKE) --no-print-directory place-top" \
	"signoff run signoff/pyr_engine.toml --early $(ENGINE)/placed.def" \
	"signoff run signoff/pyr_top.toml --early $(TOP)/placed.def" \
	"$(MAKE) --no-print-directory check-floorplan" \
	"$(MAKE) --no-print-directory check-floorplan-fails" \
	"$(MAKE) --no-print-directory check-withdrawn" \
	"$(PYTHON) -m pytest -q model"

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
	rm -rf $(KIT) $(ENGINE) $(TOP) $(BUILD)/checks
