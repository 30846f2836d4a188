# Own sign-off checks

include tools/checks.mk

# Keep the includer's default goal
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

CHECKS   = $(BUILD)/checks
FIXTURES = $(CHECKS)/fixtures
CHECK    = CHECK_RESULTS=$(CHECKS) $(PYTHON) checks

# Data of each stage; the final stage is only read by the targets that name it
ENGINE_FINAL_NETLIST ?= $(ENGINE)/final/pyr_engine.v
TOP_FINAL_NETLIST    ?= $(TOP)/final/pyr_top.v
ENGINE_FINAL_SPEF    ?= $(ENGINE)/final/pyr_engine_{corner}.spef
TOP_FINAL_SPEF       ?= $(TOP)/final/pyr_top_{corner}.spef
SCAN_ENGINE_NETLIST  ?= $(ENGINE)/placed.v
SCAN_TOP_NETLIST     ?= $(TOP)/placed.v
SCAN_LEVELS          ?= engine top
SCAN_SUMMARIES        = --levels $(SCAN_LEVELS) --engine-summary $(ENGINE)/scan_chains_summary.tsv --top-summary $(TOP)/scan_chains_summary.tsv \
	--engine-table $(ENGINE)/scan_chains.tsv --top-table $(TOP)/scan_chains.tsv
# The chain tables of the final netlists, which an ECO may have written again
SCAN_FINAL_SUMMARIES ?= $(SCAN_SUMMARIES)
# folders of own simulation views for the final netlists, where a level's cells need more than the bench's
SCAN_FINAL_MODELS ?=
# The engine abstract that the top was laid out with
CHANNELS_LEF          = $(or $(ENGINE_VIEW_DIR),$(ENGINE)/views)/pyr_engine.lef
# The engine's sign-off report and the top's run folder, which holds report.json, ir/ and power/
IR_SUM_ENGINE        ?= $(BUILD)/signoff/pyr_engine/report.json
IR_SUM_TOP           ?= $(BUILD)/signoff/pyr_top

SIMULATION = --simulate "$(CHECK_SIMULATE)"
FLAT_FINAL = --engine-netlist $(ENGINE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	--engine-spef '$(ENGINE_FINAL_SPEF)' --top-spef '$(TOP_FINAL_SPEF)'
FLAT_PLACED = --engine-netlist $(ENGINE)/placed.v --top-netlist $(TOP)/placed.v --no-parasitics --work $(CHECKS)/flat_placed
# The top's constraints that flat timing reads; a speed grade has its own
FLAT_SDC_DIR ?= constraints/pyr_top
FLAT_PERIOD  ?= 943.4
FLAT = --timer "$(CHECK_TIMER)" --threads $(CHECK_THREADS) --kit $(KIT) --sdc-dir $(FLAT_SDC_DIR) --func-period $(FLAT_PERIOD)

# Run a check on a broken input and pass only if it misses by a measured figure: $(call expect_miss,NAME,COMMAND)
expect_miss = mkdir -p $(CHECKS); rm -f $(CHECKS)/$(1).txt; $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
		tail -3 $(CHECKS)/$(1).log; echo "$(1): the broken input passed"; exit 1; \
	elif grep -q "; missed:" $(CHECKS)/$(1).txt 2>/dev/null; then \
		grep " FAIL$$" $(CHECKS)/$(1).log | head -4; echo "$(1): the broken input failed as it must"; \
	else \
		tail -6 $(CHECKS)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; \
	fi

.PHONY: own-checks slvt-share slvt-share-final slvt-share-fails utilization utilization-fails channels channels-fails \
	scan-shift scan-shift-final scan-shift-newest scan-shift-fails reset-x reset-x-fails \
	flat-timing flat-timing-fails flat-timing-placed flat-clock flat-clock-fails flat-clock-placed ir-sum ir-sum-fails

# SLVT share of the cells, per level and over the block
slvt-share:
	@$(CHECK)/slvt_share.py --engine $(ENGINE)/placed.v --top $(TOP)/placed.v

slvt-share-final:
	@$(CHECK)/slvt_share.py --engine $(ENGINE_FINAL_NETLIST) --top $(TOP_FINAL_NETLIST) --name slvt-share-final

slvt-share-fails:
	@$(PYTHON) checks/broken.py slvt $(ENGINE)/placed.v $(FIXTURES)/slvt_engine.v
	@$(call expect_miss,slvt-share-fails,$(CHECK)/slvt_share.py --engine $(FIXTURES)/slvt_engine.v \
		--top $(TOP)/placed.v --name slvt-share-fails)

# Starting utilization of the engine, from its synthesized netlist and floorplan
utilization:
	@$(CHECK)/utilization.py --netlist $(ENGINE)/synth/pyr_engine.v --def $(ENGINE)/floorplan.def

utilization-fails:
	@$(PYTHON) checks/broken.py rows $(ENGINE)/floorplan.def $(FIXTURES)/wide_rows.def
	@$(call expect_miss,utilization-fails,$(CHECK)/utilization.py --netlist $(ENGINE)/synth/pyr_engine.v \
		--def $(FIXTURES)/wide_rows.def --name utilization-fails)

# Channels between the engines on each side of the strip
channels:
	@$(CHECK)/channels.py --def $(TOP)/placed.def --lef $(CHANNELS_LEF)

channels-fails:
	@$(PYTHON) checks/broken.py channels $(TOP)/placed.def $(FIXTURES)/far_engines.def
	@$(call expect_miss,channels-fails,$(CHECK)/channels.py --def $(FIXTURES)/far_engines.def \
		--lef $(CHANNELS_LEF) --name channels-fails)

# Aspect ratio of the top's die
die-aspect:
	@$(CHECK)/die_aspect.py --def $(TOP)/placed.def

die-aspect-fails:
	@$(PYTHON) checks/broken.py aspect $(TOP)/placed.def $(FIXTURES)/square_die.def
	@$(call expect_miss,die-aspect-fails,$(CHECK)/die_aspect.py --def $(FIXTURES)/square_die.def --name die-aspect-fails)

# Scan shift through every chain of both levels: placed, final, or the newest that exists
scan-shift:
	@$(CHECK)/scan_shift.py --engine-netlist $(SCAN_ENGINE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
		$(SCAN_SUMMARIES) $(SIMULATION)

scan-shift-final:
	@$(CHECK)/scan_shift.py --engine-netlist $(ENGINE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
		$(SCAN_FINAL_SUMMARIES) $(SIMULATION) $(SCAN_FINAL_MODELS) --work $(CHECKS)/scan_shift_final --name scan-shift-final

scan-shift-newest:
	@if [ -f $(ENGINE_FINAL_NETLIST) ] && [ -f $(TOP_FINAL_NETLIST) ]; then stage=final; else stage=placed; fi; \
	echo "scan-shift-newest: the $$stage netlists"; \
	if [ $$stage = final ]; then $(MAKE) --no-print-directory scan-shift-final; else $(MAKE) --no-print-directory scan-shift; fi

scan-shift-fails:
	@$(PYTHON) checks/broken.py scan $(ENGINE)/placed.v $(FIXTURES)/scan_engine.v
	@$(call expect_miss,scan-shift-fails,$(CHECK)/scan_shift.py --engine-netlist $(FIXTURES)/scan_engine.v \
		$(SCAN_SUMMARIES) $(SIMULATION) --levels engine --work $(CHECKS)/scan_shift_fails --name scan-shift-fails)

# Control outputs known after both resets at their minimum lengths, in the RTL and the synthesized netlists
reset-x:
	@$(CHECK)/reset_x.py --engine-netlist $(ENGINE)/synth/pyr_engine.v --top-netlist $(TOP)/synth/pyr_top.v $(SIMULATION)

reset-x-fails:
	@$(PYTHON) checks/broken.py reset rtl/engine/pyr_engine.sv $(FIXTURES)/pyr_engine.sv
	@$(call expect_miss,reset-x-fails,$(CHECK)/reset_x.py --levels engine-rtl top-rtl \
		--replace rtl/engine/pyr_engine.sv=$(FIXTURES)/pyr_engine.sv $(SIMULATION) \
		--work $(CHECKS)/reset_x_fails --name reset-x-fails)

# Flat timing and clock of both final levels with their parasitics; the placed trial has none
flat-timing:
	@$(CHECK)/flat_timing.py timing $(FLAT_FINAL) $(FLAT) --work $(CHECKS)/flat

flat-clock:
	@$(CHECK)/flat_timing.py clock $(FLAT_FINAL) $(FLAT) --work $(CHECKS)/flat

flat-timing-placed:
	@$(CHECK)/flat_timing.py timing $(FLAT_PLACED) $(FLAT) --name flat-timing-placed

flat-clock-placed:
	@$(CHECK)/flat_timing.py clock $(FLAT_PLACED) $(FLAT) --name flat-clock-placed

flat-timing-fails:
	@$(PYTHON) checks/broken.py sdc $(FLAT_SDC_DIR) $(FIXTURES)/sdc
	@$(call expect_miss,flat-timing-fails,$(CHECK)/flat_timing.py timing $(FLAT_FINAL) $(FLAT) --modes func \
		--sdc-dir $(FIXTURES)/sdc --work $(CHECKS)/flat_fails --name flat-timing-fails)

flat-clock-fails:
	@$(PYTHON) checks/broken.py clock $(TOP_FINAL_NETLIST) $(FIXTURES)/late_engine.v
	@$(call expect_miss,flat-clock-fails,$(CHECK)/flat_timing.py clock $(FLAT_FINAL) $(FLAT) \
		--top-netlist $(FIXTURES)/late_engine.v --work $(CHECKS)/flat_fails --name flat-clock-fails)

# Static drop per rail of the engine's own run and the top's own cells, without the engine nodes of the top's solve
ir-sum:
	@$(CHECK)/ir_sum.py --engine-report $(IR_SUM_ENGINE) --top-report $(IR_SUM_TOP)/report.json --top-ir $(IR_SUM_TOP)/ir

ir-sum-fails:
	@$(PYTHON) checks/broken.py ir $(FIXTURES)/ir
	@$(call expect_miss,ir-sum-fails,$(CHECK)/ir_sum.py --engine-report $(FIXTURES)/ir/pyr_engine.json \
		--top-report $(FIXTURES)/ir/pyr_top/report.json --top-ir $(FIXTURES)/ir/pyr_top/ir --name ir-sum-fails)

# Every own check and its twin, each run whatever the others gave
OWN_CHECKS := slvt-share slvt-share-final slvt-share-fails utilization utilization-fails channels channels-fails \
	scan-shift scan-shift-final scan-shift-fails reset-x reset-x-fails flat-timing flat-timing-fails flat-clock \
	flat-clock-fails ir-sum ir-sum-fails flat-drop flat-drop-fails die-aspect die-aspect-fails

# A check that misses and stands in signoff/pending under its own name is open, as in the sign-off
own-checks: check-withdrawn
	@passed=0; failed=0; open=0; missed=""; listed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		elif grep -q "^$$check " signoff/pending; then open=$$((open + 1)); listed="$$listed $$check"; \
		else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
		echo "own-checks: $$check after $$(( $$(date +%s) - start )) s"; \
	done; \
	for check in $(OWN_CHECKS); do [ -f $(CHECKS)/$$check.txt ] && cat $(CHECKS)/$$check.txt; done; \
	echo "own-checks: $$passed passed, $$open open, $$failed failed"; \
	[ $$open -eq 0 ] || echo "own-checks: open, as signoff/pending lists them:$$listed"; \
	[ $$failed -eq 0 ] || { echo "own-checks: missed:$$missed"; exit 1; }

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
