# Proofs of the top's surviving mutants, second draw on release 1.3's RTL

MUTANTS := $(BUILD)/mutant_proofs

# Survivors held to change no output from reset, each of which must prove equivalent at its own level, and a
# caught mutant of the same draw that the same proof must refuse
MUTANTS_EQUIVALENT ?= 3 6 26
MUTANT_CAUGHT      ?= 20
# Survivors that differ at a box's pins (98 at bank 1's macros, 14 with the engines' outputs free) or after a
# write response with no burst outstanding (27); their proofs run alone, outside mutant-proofs
MUTANTS_OTHER      := 14 27 98
# Survivors inside the hardened engine are proved on pyr_engine, the rest on pyr_top with the engines boxed
MUTANTS_ENGINE := 3 98
MUTANTS_ALL    := $(MUTANTS_EQUIVALENT) $(MUTANTS_OTHER) $(MUTANT_CAUGHT)

MUTANT_BUDGET ?= 600
MUTANT_RESET  := --reset-cycles 32 --trace
MUTANT_TOP_OPTIONS = --clock pclk --constant test_mode=0 --blackbox pyr_engine --several-clocks --allow-x \
	--reset rst_n=0 --reset presetn=0 $(MUTANT_RESET) --budget $(MUTANT_BUDGET)
MUTANT_ENGINE_OPTIONS = --constant test_mode=0 --allow-x --reset rst_n=0 $(MUTANT_RESET) --budget $(MUTANT_BUDGET)
METAL_ENGINE_RTL = $(addprefix $(METAL_SRC)/,$(call design_files,pyr_engine))

mutant_level   = $(if $(filter $(1),$(MUTANTS_ENGINE)),pyr_engine,pyr_top)
mutant_rtl     = $(if $(filter $(1),$(MUTANTS_ENGINE)),$(METAL_ENGINE_RTL),$(METAL_TOP_RTL))
mutant_sdc     = $(if $(filter $(1),$(MUTANTS_ENGINE)),$(ENGINE_SDC),$(TOP_SDC))
mutant_box     = $(if $(filter $(1),$(MUTANTS_ENGINE)),,pyr_engine)
mutant_options = $(if $(filter $(1),$(MUTANTS_ENGINE)),$(MUTANT_ENGINE_OPTIONS),$(MUTANT_TOP_OPTIONS))

# Synthesis takes the proof's two threads, so that two proofs can run side by side
mutant-proofs mutant-proofs-fails $(addprefix mutant-proof-,$(MUTANTS_ALL)): SYNTH_THREADS = 2

.PHONY: mutant-proofs mutant-proofs-fails $(addprefix mutant-source-,$(MUTANTS_ALL)) \
	$(addprefix mutant-synth-,$(MUTANTS_ALL)) $(addprefix mutant-proof-,$(MUTANTS_ALL))

# Prove mutant N's netlist against release 1.3's RTL, leaving its exit in status
mutant_prove = echo "mutant-proof-$(1): proving $(call mutant_level,$(1)) with mutant $(1) against release 1.3's RTL"; \
	start=$$(date +%s); \
	$(equivalence) --top $(call mutant_level,$(1)) --netlist $(MUTANTS)/m$(1)/synth/$(call mutant_level,$(1)).v \
		--work $(MUTANTS)/m$(1)/eqcheck --platform $(PLATFORM_DIR) --kit $(KIT) --hints $(MUTANTS)/m$(1)/synth/stages \
		--rtl $(call mutant_rtl,$(1)) $(call mutant_options,$(1)) > $(MUTANTS)/m$(1)/eqcheck.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); echo "$$status $$seconds" > $(MUTANTS)/m$(1)/result.txt; \
	tail -1 $(MUTANTS)/m$(1)/eqcheck.log; \
	echo "mutant-proof-$(1): exit $$status after $$seconds s"

define mutant_rules
# Release 1.3's sources with mutant $(1) patched in; the patch must apply exactly and change the copy
mutant-source-$(1): metal-sources
	@rm -rf $(MUTANTS)/m$(1)/src
	@mkdir -p $(MUTANTS)/m$(1)/src
	@cp -r $(METAL_SRC)/rtl $(MUTANTS)/m$(1)/src/
	@patch -s -F 0 --no-backup-if-mismatch -d $(MUTANTS)/m$(1)/src -p1 < tests/mutants/m$(1).patch
	@if diff -rq $(METAL_SRC)/rtl $(MUTANTS)/m$(1)/src/rtl > /dev/null; then \
		echo "mutant-source-$(1): the patch left the sources as they were"; exit 1; fi
	@echo "mutant-source-$(1): $$$$(diff -rq $(METAL_SRC)/rtl $(MUTANTS)/m$(1)/src/rtl | awk '{print $$$$4}')"

# The mutated level with the release's synthesis settings
mutant-synth-$(1): mutant-source-$(1) kit
	@$$(STAGE) --name mutant-synth-$(1) --stamp $(MUTANTS)/m$(1)/synth/.stamp --log $(MUTANTS)/m$(1)/synth/synth.log \
		--inputs $$(SYNTH_SCRIPT) $$(subst $(METAL_SRC)/,$(MUTANTS)/m$(1)/src/,$$(call mutant_rtl,$(1))) \
		$$(call mutant_sdc,$(1)) $$(KIT)/MANIFEST --outputs $(MUTANTS)/m$(1)/synth/$$(call mutant_level,$(1)).v \
		-- $$(call synthesize,$$(call mutant_level,$(1)),$(MUTANTS)/m$(1)/synth,$$(subst $(METAL_SRC)/,$(MUTANTS)/m$(1)/src/,$$(call mutant_rtl,$(1))),$$(call mutant_sdc,$(1)),$$(call mutant_box,$(1)),$(addprefix $(MUTANTS)/m$(1)/src/rtl/,common engine top))

# The mutated netlist against release 1.3's RTL from reset
mutant-proof-$(1): mutant-synth-$(1)
	@$$(call mutant_prove,$(1)); exit $$$$status
endef
$(foreach number,$(MUTANTS_ALL),$(eval $(call mutant_rules,$(number))))

# Every proof must end equivalent, exit 0; an undecided one fails the target
mutant-proofs: $(addprefix mutant-synth-,$(MUTANTS_EQUIVALENT))
	@passed=0; failed=0; \
	$(foreach number,$(MUTANTS_EQUIVALENT),$(call mutant_prove,$(number)); \
		if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; ) \
	echo "mutant-proofs: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The same proof on a mutant that the bench catches must find a difference, exit 1
mutant-proofs-fails: mutant-synth-$(MUTANT_CAUGHT)
	@$(call mutant_prove,$(MUTANT_CAUGHT)); \
	if [ $$status -eq 1 ]; then echo "mutant-proofs-fails: mutant $(MUTANT_CAUGHT) differs, as it must"; \
	else echo "mutant-proofs-fails: MISS, mutant $(MUTANT_CAUGHT) gave exit $$status"; exit 1; fi
