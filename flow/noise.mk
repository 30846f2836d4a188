# Noise screen and coupled check of the routed levels

NOISE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

NOISE       := $(BUILD)/noise
NOISE_CHECK := CHECK_RESULTS=$(NOISE) $(PYTHON) checks
NOISE_LEVELS := pyr_engine_lp pyr_top_lp pyr_engine_si pyr_top_si
NOISE_BROKEN := $(NOISE)/broken

# Receivers' noise immunity at SS, from the kit's models and cell netlists, as the specification's section "Noise
# screen" derives it; the committed table holds the DC margin too
NOISE_CURVES       := checks/noise/curves.tsv
NOISE_CURVES_BUILT := $(NOISE)/curves/curves.tsv
NOISE_PDK := $(or $(PDK_ROOT),/opt/pdk)/asap7
NOISE_CURVES_INPUTS := checks/noise/curves.py checks/noise/glitch.sp checks/noise/transfer.sp \
	$(NOISE_PDK)/models/ngspice/7nm_SS.pm $(NOISE_PDK)/models/osdi/bsimcmg.osdi \
	$(NOISE_PDK)/netlist/asap7sc7p5t_28_R.cdl $(NOISE_PDK)/netlist/asap7sc7p5t_28_L.cdl
# at most four simulations at once, one thread each
NOISE_CURVES_THREADS := 4

# Sweep the curves again only when the script, the decks or the kit's files change
.PHONY: noise-curves-built
noise-curves-built:
	@mkdir -p $(NOISE)/curves
	@$(STAGE) --name noise-curves-sweeps --stamp $(NOISE)/curves/.stamp --log $(NOISE)/curves.log \
		--inputs $(NOISE_CURVES_INPUTS) --outputs $(NOISE_CURVES_BUILT) \
		-- env OMP_NUM_THREADS=1 $(PYTHON) checks/noise/curves.py --pdk $(NOISE_PDK) --work $(NOISE)/curves \
		--table $(NOISE_CURVES_BUILT) --threads $(NOISE_CURVES_THREADS)
	@grep -h 'margin\|curves of' $(NOISE)/curves.log

# Regenerate the committed table, or compare it with a fresh one
.PHONY: noise-curves noise-curves-check noise-curves-fails
noise-curves: noise-curves-built
	@cp $(NOISE_CURVES_BUILT) $(NOISE_CURVES)
	@echo "noise-curves: wrote $(NOISE_CURVES)"

noise-curves-check: noise-curves-built
	@$(PYTHON) checks/noise/curves.py --compare $(NOISE_CURVES) $(NOISE_CURVES_BUILT)

# The comparison must fail on a copy of the committed table with one height changed
noise-curves-fails: noise-curves-built
	@mkdir -p $(NOISE_BROKEN)
	@awk -F '\t' -v OFS='\t' '$$1 == "curve" && $$2 != "cell" && !done { $$7 = $$7 + 1; done = 1 } { print }' $(NOISE_CURVES) \
		> $(NOISE_BROKEN)/curves.tsv
	@if $(PYTHON) checks/noise/curves.py --compare $(NOISE_BROKEN)/curves.tsv $(NOISE_CURVES_BUILT) \
		> $(NOISE)/noise-curves-fails.log 2>&1; then \
		cat $(NOISE)/noise-curves-fails.log; echo "noise-curves-fails: the changed copy passed"; exit 1; \
	elif grep -q 'line [0-9]* differs' $(NOISE)/noise-curves-fails.log; then \
		cat $(NOISE)/noise-curves-fails.log; echo "noise-curves-fails: the changed copy failed as it must"; \
	else \
		cat $(NOISE)/noise-curves-fails.log; echo "noise-curves-fails: the comparison failed for another reason"; exit 1; \
	fi

# Liberty of the slow corner as the timing run reads it, with the level's block views
NOISE_COMMA := ,
NOISE_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
noise_thresholds = $(or $(subst $(NOISE_COMMA), ,$(patsubst FLOW_THRESHOLDS=%,%,$(filter FLOW_THRESHOLDS=%,$(XTALK_ENV_$(1))))),RVT LVT)
noise_liberty = $(foreach vt,$(call noise_thresholds,$(1)),$(foreach group,AO INVBUF OA SIMPLE,\
	$(firstword $(wildcard $(NOISE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
	$(NOISE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(sort $(wildcard $(KIT)/lib/*.lib)) \
	$(subst CORNER,slow,$(patsubst BLOCK_LIBS=%,%,$(filter BLOCK_LIBS=%,$(XTALK_ENV_$(1)))))
noise_screen = $(NOISE_CHECK)/noise_screen.py --spef $(2) --sums $(XTALK_SPEF_RUNS)/$(1)/func/couplings.txt \
	--liberty $(call noise_liberty,$(1)) --sdc $(XTALK_SDC_$(1))/func.sdc --curves $(NOISE_CURVES)

# Release 1.7's levels get their database, constraints and block views from flow/si.mk, which is read after this
# file, so their SPEF runs and screens look these up only when they run
NOISE_SI_LEVELS := pyr_engine_si pyr_top_si
define noise_si_spef_run
.PHONY: xtalk-spef-$(1)
xtalk-spef-$(1): PNR_THREADS := $(XTALK_THREADS)
xtalk-spef-$(1):
	@mkdir -p $(XTALK_SPEF_RUNS)/$(1)/func
	@$$(STAGE) --name xtalk-spef-$(1) --stamp $(XTALK_SPEF_RUNS)/$(1)/func/.stamp --log $(XTALK_SPEF_RUNS)/$(1)/func.log \
		--inputs $$(XTALK_DB_$(1)) $$(XTALK_SDC_$(1))/func.sdc $(XTALK_SCRIPT) $(XTALK_HOOKS) flow/common/coupling_report.tcl tools/hooks/coupling_spef.tcl \
		flow/common/setup.tcl --outputs $(XTALK_SPEF_RUNS)/$(1)/func/summary.tsv $(call xtalk_spef,$(1)) \
		-- $$(call xtalk_timing,$(1),func,$(XTALK_SPEF_RUNS)/$(1)/func,$$(XTALK_ENV_$(1)) \
		COUPLING_SPEF=$(call xtalk_spef,$(1)) COUPLING_SPEF_EXTRACT=tools/hooks/coupling_spef.tcl)
	@grep -h '^coupling: .* wns\|^coupling: wrote' $(XTALK_SPEF_RUNS)/$(1)/func.log
endef
$(foreach level,$(filter-out $(XTALK_SPEF_LEVELS),$(NOISE_SI_LEVELS)),$(eval $(call noise_si_spef_run,$(level))))

# Each level's glitches against its receivers' noise immunity, from its timing run's coupling capacitors
define noise_screen_level
.PHONY: noise-screen-$(1)
noise-screen-$(1): xtalk-spef-$(1) $(NOISE_CURVES)
	@$$(call noise_screen,$(1),$(call xtalk_spef,$(1))) --table $(NOISE)/$(1)/noise_screen.tsv --name noise-screen-$(1)
endef
$(foreach level,$(NOISE_LEVELS),$(eval $(call noise_screen_level,$(level))))

# Cures of the nets over their bar on release 1.7's levels. The coupled timing follows those nets, read from the
# screen's table, so the screen must have run; its verdict is not needed here.
NOISE_CURES := $(NOISE)/cures
define noise_cures_level
.PHONY: noise-cures-$(1)
noise-cures-$(1): PNR_THREADS := $(XTALK_THREADS)
noise-cures-$(1):
	@mkdir -p $(NOISE_CURES)/$(1)
	@awk -F '\t' -v OFS='\t' 'NR == 1 { print "net", "driver" } $$$$1 == "end" { closed = 1 } \
		$$$$15 == "yes" { split($$$$3, words, " "); print $$$$1, words[1]; count++ } \
		END { print "end", count + 0; exit !closed }' $(NOISE)/$(1)/noise_screen.tsv > $(NOISE_CURES)/$(1)/nets.tsv \
		|| { echo "noise-cures-$(1): $(NOISE)/$(1)/noise_screen.tsv is missing or has no closing line"; exit 1; }
	@$$(STAGE) --name noise-cures-timing-$(1) --stamp $(NOISE_CURES)/$(1)/.stamp --log $(NOISE_CURES)/$(1)/timing.log \
		--inputs $$(XTALK_DB_$(1)) $$(XTALK_SDC_$(1))/func.sdc $(XTALK_SCRIPT) $(XTALK_HOOKS) flow/common/coupling_report.tcl flow/common/setup.tcl \
		$(NOISE_CURES)/$(1)/nets.tsv --outputs $(NOISE_CURES)/$(1)/nets_on_slow.tsv $(NOISE_CURES)/$(1)/nets_on_fast.tsv \
		-- $$(call xtalk_timing,$(1),func,$(NOISE_CURES)/$(1),$$(XTALK_ENV_$(1)) COUPLING_NETS=$(NOISE_CURES)/$(1)/nets.tsv)
	@grep -h '^coupling: on.* wns\|^coupling: following' $(NOISE_CURES)/$(1)/timing.log
	@$$(call noise_screen,$(1),$(call xtalk_spef,$(1))) --table $(NOISE_CURES)/$(1)/noise_screen.tsv \
		--cures $(NOISE_CURES)/$(1).tsv --slacks $(NOISE_CURES)/$(1) --def $$(XTALK_DB_$(1):.odb=.def) --name noise-cures-$(1)
endef
$(foreach level,$(NOISE_SI_LEVELS),$(eval $(call noise_cures_level,$(level))))

# A check that stops on broken input must name it: $(call noise_expect_error,NAME,COMMAND,MESSAGE)
noise_expect_error = mkdir -p $(NOISE); rm -f $(NOISE)/$(1).txt; $(2) > $(NOISE)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
		tail -3 $(NOISE)/$(1).log; echo "$(1): the broken input passed"; exit 1; \
	elif grep -q "cannot decide: .*$(3)" $(NOISE)/$(1).txt 2>/dev/null; then \
		cat $(NOISE)/$(1).txt; echo "$(1): the broken input failed as it must"; \
	else \
		tail -6 $(NOISE)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; \
	fi

# The screen must stop on a copy of the top's file that was cut off inside its last net
.PHONY: noise-screen-fails
noise-screen-fails: xtalk-spef-pyr_top_lp
	@mkdir -p $(NOISE_BROKEN)
	@head -n -3 $(call xtalk_spef,pyr_top_lp) > $(NOISE_BROKEN)/couplings.spef
	@$(call noise_expect_error,noise-screen-fails,$(call noise_screen,pyr_top_lp,$(NOISE_BROKEN)/couplings.spef) \
		--table $(NOISE_BROKEN)/noise_screen.tsv --name noise-screen-fails,with no \*END)

# The cure table must stop on a copy of the engine's coupled slack that lost its closing line
.PHONY: noise-cures-fails
noise-cures-fails:
	@mkdir -p $(NOISE_BROKEN)/cures
	@cp $(NOISE_CURES)/pyr_engine_si/nets_on_fast.tsv $(NOISE_BROKEN)/cures/
	@sed '$$d' $(NOISE_CURES)/pyr_engine_si/nets_on_slow.tsv > $(NOISE_BROKEN)/cures/nets_on_slow.tsv
	@$(call noise_expect_error,noise-cures-fails,$(call noise_screen,pyr_engine_si,$(call xtalk_spef,pyr_engine_si)) \
		--table $(NOISE_BROKEN)/cures/noise_screen.tsv --cures $(NOISE_BROKEN)/cures/pyr_engine_si.tsv \
		--slacks $(NOISE_BROKEN)/cures --def $(XTALK_DB_pyr_engine_si:.odb=.def) --name noise-cures-fails,no closing line)

# Coupled slack of each level in both modes, from make xtalk's runs as they stand
define xtalk_check_level
.PHONY: xtalk-check-$(1)
xtalk-check-$(1):
	@$(NOISE_CHECK)/coupled_check.py --summary $(foreach mode,$(XTALK_MODES),$(XTALK)/$(1)/$(mode)/summary.tsv) \
		--name xtalk-check-$(1)
endef
$(foreach level,$(NOISE_LEVELS),$(eval $(call xtalk_check_level,$(level))))

# The check must stop on a copy of the engine's summary that lost its closing line
.PHONY: xtalk-check-fails
xtalk-check-fails:
	@mkdir -p $(NOISE_BROKEN)/func
	@sed '$$d' $(XTALK)/pyr_engine_lp/func/summary.tsv > $(NOISE_BROKEN)/func/summary.tsv
	@$(call noise_expect_error,xtalk-check-fails,$(NOISE_CHECK)/coupled_check.py \
		--summary $(NOISE_BROKEN)/func/summary.tsv $(XTALK)/pyr_engine_lp/shift/summary.tsv --name xtalk-check-fails,no closing line)

.DEFAULT_GOAL := $(NOISE_DEFAULT_GOAL)
