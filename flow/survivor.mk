# Engine mutant survivor 33 of the low-power part

# The bench reads the coarse tags at the bank memory's ports, where the mutant shows, and a copy with
# tests/mutants/lp33.patch applied must fail on the tag alone
LP_SURVIVOR_WORK = $(LP)/survivor
lp_survivor_list = printf '`timescale 1ns/1ps\n' > $(LP_SURVIVOR_WORK)/unit.sv && \
	printf '%s\n' $(LP_SURVIVOR_WORK)/unit.sv $(LP_SRC)/tb/cells/*.sv $(LP_SRC)/tb/macros/*.sv \
	$(LP_SRC)/rtl/common/pyr_clock_gate.sv $(LP_SRC)/rtl/common/pyr_check_enable.sv $(LP_SRC)/rtl/engine/pyr_bank.sv \
	$(1) tests/lp/pyr_coarse_tag_tb.sv > $(2)

.PHONY: lp-survivor-33 lp-survivor-33-fails

lp-survivor-33: lp-sources
	@mkdir -p $(LP_SURVIVOR_WORK)
	@$(call lp_survivor_list,$(LP_SRC)/rtl/engine/pyr_bank_memory.sv,$(LP_SURVIVOR_WORK)/tags.f)
	@$(CHECK_SIMULATE) pyr_coarse_tag_tb $(LP_SURVIVOR_WORK)/tags.f $(LP_SURVIVOR_WORK)/tags.log \
		&& [ "$$(tail -1 $(LP_SURVIVOR_WORK)/tags.log)" = "BENCH PASS" ] && grep "mismatches" $(LP_SURVIVOR_WORK)/tags.log \
		|| { grep -m 3 -e ERROR -e "BENCH FAIL" $(LP_SURVIVOR_WORK)/tags.log; echo "lp-survivor-33: the coarse tags or words differ"; exit 1; }
	@echo "lp-survivor-33: every coarse read returned its tag and word"

# Apply the mutant to a copy; the patch must apply exactly and change the copy
lp-survivor-33-fails: lp-sources
	@rm -rf $(LP_SURVIVOR_WORK)/mutant && mkdir -p $(LP_SURVIVOR_WORK)/mutant/rtl/engine
	@cp $(LP_SRC)/rtl/engine/pyr_bank_memory.sv $(LP_SURVIVOR_WORK)/mutant/rtl/engine/
	@patch -s -F 0 --no-backup-if-mismatch -d $(LP_SURVIVOR_WORK)/mutant -p1 < tests/mutants/lp33.patch
	@if cmp -s $(LP_SRC)/rtl/engine/pyr_bank_memory.sv $(LP_SURVIVOR_WORK)/mutant/rtl/engine/pyr_bank_memory.sv; then \
		echo "lp-survivor-33-fails: the patch left the copy as it was"; exit 1; fi
	@$(call lp_survivor_list,$(LP_SURVIVOR_WORK)/mutant/rtl/engine/pyr_bank_memory.sv,$(LP_SURVIVOR_WORK)/mutant.f)
	@if $(CHECK_SIMULATE) pyr_coarse_tag_tb $(LP_SURVIVOR_WORK)/mutant.f $(LP_SURVIVOR_WORK)/mutant.log; then \
		echo "lp-survivor-33-fails: the mutated copy passed"; exit 1; \
	elif grep -q "coarse tag .*, expected" $(LP_SURVIVOR_WORK)/mutant.log \
		&& grep -q " 0 word and 0 valid mismatches" $(LP_SURVIVOR_WORK)/mutant.log; then \
		grep -m 1 "coarse tag" $(LP_SURVIVOR_WORK)/mutant.log; grep "mismatches" $(LP_SURVIVOR_WORK)/mutant.log; \
		echo "lp-survivor-33-fails: the mutated copy failed on its coarse tags as it must"; \
	else grep -m 3 -e ERROR -e error $(LP_SURVIVOR_WORK)/mutant.log; echo "lp-survivor-33-fails: the copy failed for another reason"; exit 1; fi

# Sequential proof from reset of the mutated engine's netlist against the part's RTL, at the engine's ports
LP_SURVIVOR_BUDGET ?= 1200
LP_SURVIVOR_RTL = $(subst $(LP_SRC)/,$(LP_SURVIVOR_WORK)/src/,$(LP_ENGINE_RTL))

.PHONY: lp-survivor-33-synth lp-survivor-33-proof
lp-survivor-33-synth lp-survivor-33-proof: SYNTH_THREADS = 2

lp-survivor-33-synth: lp-sources kit
	@rm -rf $(LP_SURVIVOR_WORK)/src && mkdir -p $(LP_SURVIVOR_WORK)/src && cp -r $(LP_SRC)/rtl $(LP_SURVIVOR_WORK)/src/
	@patch -s -F 0 --no-backup-if-mismatch -d $(LP_SURVIVOR_WORK)/src -p1 < tests/mutants/lp33.patch
	@$(STAGE) --name lp-survivor-33-synth --stamp $(LP_SURVIVOR_WORK)/synth/.stamp --log $(LP_SURVIVOR_WORK)/synth/synth.log \
		--inputs $(SYNTH_SCRIPT) $(LP_SURVIVOR_RTL) $(ENGINE_SDC) $(KIT)/MANIFEST --outputs $(LP_SURVIVOR_WORK)/synth/pyr_engine.v \
		-- $(call synthesize,pyr_engine,$(LP_SURVIVOR_WORK)/synth,$(LP_SURVIVOR_RTL),$(ENGINE_SDC),,$(addprefix $(LP_SURVIVOR_WORK)/src/rtl/,common engine))

# Only exit 0 passes; an undecided proof fails the target
lp-survivor-33-proof: lp-survivor-33-synth
	@echo "lp-survivor-33-proof: proving the engine with mutant 33 against the part's RTL from reset"
	@$(equivalence) --top pyr_engine --netlist $(LP_SURVIVOR_WORK)/synth/pyr_engine.v --work $(LP_SURVIVOR_WORK)/eqcheck \
		--platform $(PLATFORM_DIR) --kit $(KIT) --hints $(LP_SURVIVOR_WORK)/synth/stages --rtl $(LP_ENGINE_RTL) \
		--constant test_mode=0 --allow-x --reset rst_n=0 --reset-cycles 32 --trace --budget $(LP_SURVIVOR_BUDGET) \
		> $(LP_SURVIVOR_WORK)/eqcheck.log 2>&1; status=$$?; tail -1 $(LP_SURVIVOR_WORK)/eqcheck.log; \
	if [ $$status -eq 0 ]; then echo "lp-survivor-33-proof: equivalent"; else echo "lp-survivor-33-proof: exit $$status, no proof"; exit 1; fi
