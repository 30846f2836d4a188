# Own checks of the two-engine derivative

DUAL_CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

DUAL_CHECKS := $(BUILD)/checks/dual
DUAL_ENGINE_REPORT := $(BUILD)/signoff/pyr_engine_lp
DUAL_TOP_REPORT    := $(BUILD)/signoff/pyr_top_dual
DUAL_ENGINE_LEF    := $(DUAL_ENGINE_VIEWS)/pyr_engine.lef

# Release 1.3's check rules on the part's engine and the derivative's top, with the engine views that the top
# was laid out with. Flat timing and the simulations take four threads.
DUAL_CHECK_VARIABLES = $(DUAL_VARS) CHECKS=$(DUAL_CHECKS) CHECK_THREADS=4 \
	IR_SUM_ENGINE=$(DUAL_ENGINE_REPORT)/report.json IR_SUM_TOP=$(DUAL_TOP_REPORT) \
	DROP_ENGINE_POWER=$(DUAL_ENGINE_REPORT)/power/instances.tsv DROP_TOP_POWER=$(DUAL_TOP_REPORT)/power/instances.tsv \
	DROP_ENGINE_LIMITS=signoff/pyr_engine_lp.limits.toml DROP_TOP_LIMITS=signoff/pyr_top_dual.limits.toml \
	DROP_FEEDS=signoff/pyr_top_dual.feeds.toml DROP_ENGINE_LEF=$(DUAL_ENGINE_LEF) "DROP_BARE_ENGINE=u_engine0 u_engine1" \
	"SCAN_FINAL_SUMMARIES=--levels engine top $(call lp_chains,engine,$(LP_ENGINE)) $(call lp_chains,top,$(DUAL_TOP))" \
	"SCAN_FINAL_MODELS=--own tb/cells tb/macros checks/cells"

.PHONY: dual-own-checks dual-reset-x dual-reset-x-fails dual-die-aspect dual-die-aspect-fails dual-spare-distance \
	dual-spare-distance-fails check-floorplan-dual check-floorplan-dual-fails eqcheck-dual-top eqcheck-dual-top-fails

# Reset-x on the part's engine RTL and the derivative's top RTL
DUAL_RESET_DESIGNS = --engine-design designs/pyr_engine_lp.json --top-design designs/pyr_top_dual.json
dual-reset-x:
	@$(CHECK)/reset_x.py $(DUAL_RESET_DESIGNS) --engine-netlist $(ENGINE)/synth/pyr_engine.v \
		--top-netlist $(TOP)/synth/pyr_top.v $(SIMULATION) --name dual-reset-x

# The part's and the derivative's sources hold the same engine file, so one broken copy stands in for both
dual-reset-x-fails:
	@$(PYTHON) checks/broken.py reset $(DUAL_SRC)/rtl/engine/pyr_engine.sv $(FIXTURES)/pyr_engine.sv
	@$(call expect_miss,dual-reset-x-fails,$(CHECK)/reset_x.py $(DUAL_RESET_DESIGNS) --levels engine-rtl top-rtl \
		--replace $(LP_SRC)/rtl/engine/pyr_engine.sv=$(FIXTURES)/pyr_engine.sv $(DUAL_SRC)/rtl/engine/pyr_engine.sv=$(FIXTURES)/pyr_engine.sv \
		$(SIMULATION) --work $(CHECKS)/reset_x_fails --name dual-reset-x-fails)

# Die aspect between 0.9 and 1.1, and a die of 1.5:1 that must fail
DUAL_ASPECT = --target 1.0 --tolerance 10
dual-die-aspect:
	@$(CHECK)/die_aspect.py --def $(TOP)/placed.def $(DUAL_ASPECT) --name dual-die-aspect

dual-die-aspect-fails:
	@$(PYTHON) checks/broken.py wide $(TOP)/placed.def $(FIXTURES)/wide_die.def
	@$(call expect_miss,dual-die-aspect-fails,$(CHECK)/die_aspect.py --def $(FIXTURES)/wide_die.def $(DUAL_ASPECT) \
		--name dual-die-aspect-fails)

# Spare groups within reach of every logic cell of the routed top, and a copy with one group left that must fail
dual_spares = $(CHECK)/spare_distance.py --reach $(SPARE_REACH) --lef $(LP_CELL_LEFS) $(DUAL_ENGINE_LEF)
dual-spare-distance:
	@$(dual_spares) --def $(DUAL_TOP)/final/pyr_top.def --name dual-spare-distance

dual-spare-distance-fails:
	@mkdir -p $(FIXTURES)
	@grep -v -e ' spare_0[1-9]_' -e ' spare_[1-9][0-9]_' $(DUAL_TOP)/final/pyr_top.def > $(FIXTURES)/dual_one_spare.def
	@$(call expect_miss,dual-spare-distance-fails,$(dual_spares) --def $(FIXTURES)/dual_one_spare.def --name dual-spare-distance-fails)

# Floorplan and scan targets of the routed engine and top, with the spare marks read from their routed databases
DUAL_MARKS = $(DUAL_CHECKS)/marks
DUAL_FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --engine $(LP_ENGINE) --top $(DUAL_TOP) \
	--engine-views $(DUAL_ENGINE_VIEWS) --engine-settings flow/pyr_engine_lp/floorplan.toml \
	--top-settings $(DUAL_TOP_SETTINGS) --top-aspect 0.9 1.1
DUAL_FLOORPLAN_FINAL = --engine-def $(LP_ENGINE)/final/pyr_engine.def --top-def $(DUAL_TOP)/final/pyr_top.def
check-floorplan-dual:
	@mkdir -p $(DUAL_MARKS)
	@$(call grade_marks,$(LP_ENGINE)/routed.odb,$(DUAL_MARKS)/pyr_engine.tsv)
	@$(call grade_marks,$(DUAL_TOP)/routed.odb,$(DUAL_MARKS)/pyr_top.tsv)
	$(DUAL_FLOORPLAN_CHECK) $(DUAL_FLOORPLAN_FINAL) --engine-marks $(DUAL_MARKS)/pyr_engine.tsv --top-marks $(DUAL_MARKS)/pyr_top.tsv

# The same targets on the placed levels, for CI
.PHONY: check-floorplan-dual-placed dual-check-%
check-floorplan-dual-placed:
	$(DUAL_FLOORPLAN_CHECK)

# Any check rule with the derivative's check settings
dual-check-%:
	@$(MAKE) --no-print-directory $* $(DUAL_CHECK_VARIABLES)

# Copies of the placed levels with planted faults must fail, the top's own two among them (u_engine1 unmirrored
# and a prefetch macro in front of its port group)
DUAL_BROKEN = $(DUAL_CHECKS)/broken
check-floorplan-dual-fails:
	@$(PYTHON) flow/common/break_floorplan.py $(LP_ENGINE) $(DUAL_TOP) $(DUAL_BROKEN) > $(DUAL_CHECKS)/broken.log 2>&1 \
		|| { cat $(DUAL_CHECKS)/broken.log; echo "check-floorplan-dual-fails: the faults were not all planted"; exit 1; }
	@grep "planted" $(DUAL_CHECKS)/broken.log
	@if $(PYTHON) flow/check_floorplan.py --engine $(DUAL_BROKEN)/pyr_engine --top $(DUAL_BROKEN)/pyr_top \
		--engine-views $(DUAL_BROKEN)/pyr_engine/views --engine-settings flow/pyr_engine_lp/floorplan.toml \
		--top-settings $(DUAL_TOP_SETTINGS) --top-aspect 0.9 1.1 > $(DUAL_CHECKS)/broken_check.log 2>&1; then \
		echo "check-floorplan-dual-fails: the broken copy passed"; exit 1; \
	elif grep -q "MISS  u_engine1 at MX" $(DUAL_CHECKS)/broken_check.log \
		&& grep -q "MISS  u_engine1 port group .* faces no macro" $(DUAL_CHECKS)/broken_check.log; then \
		grep MISS $(DUAL_CHECKS)/broken_check.log; echo "check-floorplan-dual-fails: the broken copy failed as it must"; \
	else grep MISS $(DUAL_CHECKS)/broken_check.log; tail -1 $(DUAL_CHECKS)/broken_check.log; \
		echo "check-floorplan-dual-fails: the top's planted faults went unseen"; exit 1; fi

# Equivalence of the routed top with the derivative's RTL, the engines compared at their pins, as for the part's top
DUAL_EQUIVALENCE = --clock pclk --constant test_mode=0 --blackbox pyr_engine --several-clocks --allow-x --budget 1800
eqcheck-dual-top:
	@$(STAGE) --name eqcheck-dual-top --stamp $(DUAL_CHECKS)/eqcheck_top/.stamp --log $(DUAL_CHECKS)/logs/eqcheck_top.log \
		--inputs $(DUAL_TOP)/final/pyr_top.v $(DUAL_TOP)/synth/pyr_top.v $(DUAL_TOP_RTL) $(EQCHECK_SCRIPT) $(KIT)/MANIFEST \
		-- $(equivalence) --top pyr_top --netlist $(DUAL_TOP)/final/pyr_top.v --work $(DUAL_CHECKS)/eqcheck_top/run \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(DUAL_TOP)/synth/stages --rtl $(DUAL_TOP_RTL) $(DUAL_EQUIVALENCE)

# The routed top with one gate changed in front of a register must be found unequal (exit 1)
eqcheck-dual-top-fails:
	@mkdir -p $(DUAL_CHECKS)/eqcheck_fails
	@$(PYTHON) flow/common/break_netlist.py --at-register $(DUAL_TOP)/final/pyr_top.v $(DUAL_CHECKS)/eqcheck_fails/broken_top.v
	@$(equivalence) --top pyr_top --netlist $(DUAL_CHECKS)/eqcheck_fails/broken_top.v --work $(DUAL_CHECKS)/eqcheck_fails/run \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(DUAL_TOP)/synth/stages --rtl $(DUAL_TOP_RTL) $(DUAL_EQUIVALENCE) \
		> $(DUAL_CHECKS)/eqcheck_fails/eqcheck.log 2>&1; status=$$?; tail -1 $(DUAL_CHECKS)/eqcheck_fails/eqcheck.log; \
	if [ $$status -eq 1 ]; then echo "eqcheck-dual-top-fails: the broken netlist failed as it must"; \
	else echo "eqcheck-dual-top-fails: MISS, exit $$status"; exit 1; fi

# The second solver's comparison under a name of its own, so that a miss here is listed for the derivative alone
.PHONY: dual-flat-drop-solvers
dual-flat-drop-solvers:
	@$(MAKE) --no-print-directory flat-drop-solvers

# Every own check and twin of release 1.5 on the derivative
DUAL_OWN_CHECKS = slvt-share slvt-share-final slvt-share-fails utilization utilization-fails channels channels-fails \
	scan-shift scan-shift-final scan-shift-fails dual-reset-x dual-reset-x-fails flat-timing flat-timing-fails \
	flat-clock flat-clock-fails ir-sum ir-sum-fails flat-drop flat-drop-fails dual-die-aspect dual-die-aspect-fails \
	dual-flat-drop-solvers dual-spare-distance dual-spare-distance-fails check-floorplan-dual check-floorplan-dual-fails \
	eqcheck-dual-top eqcheck-dual-top-fails
dual-own-checks:
	@$(MAKE) --no-print-directory own-checks $(DUAL_CHECK_VARIABLES) "OWN_CHECKS=$(DUAL_OWN_CHECKS)"

.DEFAULT_GOAL := $(DUAL_CHECKS_DEFAULT_GOAL)
