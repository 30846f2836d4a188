# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := pyr_engine pyr_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_COMPARED := slow fast
HANDOFF_LIMIT_PS := 1
HANDOFF_NAMED_pyr_engine := tile_in_data[0] band_out_valid rst_n scan_in[3] scan_out[0]
HANDOFF_NAMED_pyr_top := m_axi_rdata[0] m_axi_awvalid apb_prdata[0] irq_done scan_in[12] scan_out[47]
HANDOFF_SESSION := flow/common/setup.tcl flow/handoff/load.tcl flow/handoff/slacks.tcl

# Layout folder of a level, the files that its flow wrote, and the settings of its timing sessions
# The layouts handed off, and the targets that build them: release 1.1's, unless an ECO'd pair is named
HANDOFF_ENGINE_BUILD ?= $(ENGINE)
HANDOFF_TOP_BUILD    ?= $(TOP)
HANDOFF_BUILDS ?= engine-final top-final
handoff_layout = $(if $(filter pyr_engine,$(1)),$(HANDOFF_ENGINE_BUILD),$(HANDOFF_TOP_BUILD))
# Constraints of each level, which a speed grade keeps in folders of its own
HANDOFF_ENGINE_SDC_DIR ?= constraints/pyr_engine
HANDOFF_TOP_SDC_DIR    ?= constraints/pyr_top
handoff_constraints = $(if $(filter pyr_engine,$(1)),$(HANDOFF_ENGINE_SDC_DIR),$(HANDOFF_TOP_SDC_DIR))
handoff_sources = $(addprefix $(call handoff_layout,$(1))/final/,$(1).gds $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) views/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),views/$(1)_$(corner).lib))
handoff_engine_views = $(HANDOFF)/pyr_engine/pyr_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pyr_engine/pyr_engine_$(corner).lib)
handoff_env = $(LAYOUT_ENV) DESIGN=$(1) HANDOFF_DB=$(call handoff_layout,$(1))/final/$(1).odb \
	$(if $(filter pyr_top,$(1)),BLOCK_LEFS=$(HANDOFF)/pyr_engine/pyr_engine.lef \
	BLOCK_LIBS=$(HANDOFF)/pyr_engine/pyr_engine_CORNER.lib)
handoff_top_inputs = $(if $(filter pyr_top,$(1)),$(handoff_engine_views))

# A top laid out on the engine of an earlier hand-off takes that engine's folder as it stands, so only the top is
# timed and written afresh
HANDOFF_ENGINE_FROM ?=
HANDOFF_MADE := $(if $(HANDOFF_ENGINE_FROM),pyr_top,$(HANDOFF_LEVELS))
HANDOFF_ENGINE_COPIES ?= 4

# Everything a level delivers
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(notdir $(call handoff_sources,$(1))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)) \
	port_slack.txt clock_insertion.txt $(1)_scan_chains.tsv)

# A hand-off may keep only the routing and cut obstructions of its abstracts, which the technology LEF names
HANDOFF_ROUTING_OBSTRUCTIONS ?=
HANDOFF_ABSTRACT = $(PYTHON) flow/handoff/abstract_layers.py --technology $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Run a read-back session and show its result lines: $(call read_back,LOG,COMMAND)
read_back = $(2) > $(1) 2>&1 || { grep "^read_back:" $(1) || tail -5 $(1); exit 1; }; grep "^read_back:" $(1)

.PHONY: handoff-read-back handoff-fails $(foreach step,copy sdc slack insertion,$(HANDOFF_LEVELS:%=handoff-$(step)-%))

handoff: $(HANDOFF_MADE:%=handoff-slack-%) $(HANDOFF_MADE:%=handoff-insertion-%) handoff-read-back
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))); do \
		if [ ! -s $$file ]; then echo "handoff: MISSING $$file"; exit 1; fi; \
	done
	@$(if $(HANDOFF_ROUTING_OBSTRUCTIONS),for level in $(HANDOFF_LEVELS); do \
		$(HANDOFF_ABSTRACT) --lef $(HANDOFF)/$$level/$$level.lef --check || exit 1; done)
	@echo "handoff: $(words $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))) files in $(HANDOFF)/pyr_engine and $(HANDOFF)/pyr_top"

# Copy the views that the flow wrote; a level's folder starts empty, so that nothing of an older hand-off stays
$(HANDOFF_MADE:%=handoff-copy-%): handoff-copy-%: $(HANDOFF_BUILDS)
	@for file in $(call handoff_sources,$*); do \
		if [ ! -s $$file ]; then echo "handoff: MISSING $$file; make top-final writes it"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	@mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	@cp $(call handoff_sources,$*) $(HANDOFF)/$*/
	@cp $(call handoff_layout,$*)/scan_chains.tsv $(HANDOFF)/$*/$*_scan_chains.tsv
	@$(if $(HANDOFF_ROUTING_OBSTRUCTIONS),$(HANDOFF_ABSTRACT) --lef $(call handoff_layout,$*)/final/views/$*.lef \
		--out $(HANDOFF)/$*/$*.lef,true)
	@echo "handoff: copied the GDS, netlist, parasitics, LEF, Liberty and scan chains of $* from $(call handoff_layout,$*)"

ifneq ($(HANDOFF_ENGINE_FROM),)
# Copy the earlier hand-off's engine folder whole, and compare the copy with it
handoff-copy-pyr_engine:
	@$(if $(filter $(abspath $(HANDOFF)),$(abspath $(HANDOFF_ENGINE_FROM))),echo "handoff: $(HANDOFF) is the engine's own hand-off"; exit 1,true)
	@for file in $(addprefix $(HANDOFF_ENGINE_FROM)/pyr_engine/,$(notdir $(call handoff_files,pyr_engine))); do \
		if [ ! -s $$file ]; then echo "handoff: MISSING $$file"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF)/pyr_engine
	@mkdir -p $(HANDOFF)
	@cp -r $(HANDOFF_ENGINE_FROM)/pyr_engine $(HANDOFF)/pyr_engine
	@diff -r -q $(HANDOFF_ENGINE_FROM)/pyr_engine $(HANDOFF)/pyr_engine \
		|| { echo "handoff: the copy of $(HANDOFF_ENGINE_FROM)/pyr_engine differs from it"; exit 1; }
	@echo "handoff: copied the $$(ls $(HANDOFF)/pyr_engine | wc -l) files of $(HANDOFF_ENGINE_FROM)/pyr_engine as they stand"
endif

# Write constraints that stand alone for each mode and corner, from the project's constraints on the final layout
$(HANDOFF_MADE:%=handoff-sdc-%): handoff-sdc-%: handoff-copy-% handoff-copy-pyr_engine
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		$(STAGE) --name handoff-sdc-$*-$$mode-$$corner --stamp $(HANDOFF_WORK)/$*/.sdc_$${mode}_$$corner.stamp \
			--log $(HANDOFF_WORK)/$*/logs/sdc_$${mode}_$$corner.log \
			--inputs $(call handoff_layout,$*)/final/$*.odb $(HANDOFF)/$*/$*_$$corner.spef $(call handoff_constraints,$*)/*.sdc \
			$(call handoff_top_inputs,$*) $(HANDOFF_SESSION) flow/handoff/evaluate.tcl \
			--outputs $(HANDOFF)/$*/$*_$${mode}_$$corner.sdc $(HANDOFF_WORK)/$*/project_$${mode}_$$corner.tsv \
			-- env $(call handoff_env,$*) FLOW_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$(call handoff_constraints,$*)/$$mode.sdc \
			HANDOFF_SPEF=$(HANDOFF)/$*/$*_$$corner.spef HANDOFF_DELIVER=$(HANDOFF)/$*/$*_$${mode}_$$corner.sdc \
			HANDOFF_SLACKS=$(HANDOFF_WORK)/$*/project_$${mode}_$$corner.tsv $(call layout,flow/handoff/evaluate.tcl) \
			|| exit 1; \
	done; done

# Compare port slack under the delivered constraints with the project's, at the slow and fast corners
$(HANDOFF_MADE:%=handoff-slack-%): handoff-slack-%: handoff-sdc-%
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_COMPARED); do \
		$(STAGE) --name handoff-slack-$*-$$mode-$$corner --stamp $(HANDOFF_WORK)/$*/.slack_$${mode}_$$corner.stamp \
			--log $(HANDOFF_WORK)/$*/logs/slack_$${mode}_$$corner.log \
			--inputs $(call handoff_layout,$*)/final/$*.odb $(HANDOFF)/$*/$*_$$corner.spef \
			$(HANDOFF)/$*/$*_$${mode}_$$corner.sdc $(call handoff_top_inputs,$*) $(HANDOFF_SESSION) flow/handoff/check_sdc.tcl \
			--outputs $(HANDOFF_WORK)/$*/delivered_$${mode}_$$corner.tsv \
			-- env $(call handoff_env,$*) FLOW_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/$*/$*_$${mode}_$$corner.sdc \
			HANDOFF_SPEF=$(HANDOFF)/$*/$*_$$corner.spef HANDOFF_SLACKS=$(HANDOFF_WORK)/$*/delivered_$${mode}_$$corner.tsv \
			$(call layout,flow/handoff/check_sdc.tcl) || exit 1; \
	done; done
	@$(PYTHON) flow/handoff/compare_slack.py --level $* --work $(HANDOFF_WORK)/$* --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_COMPARED) --limit $(HANDOFF_LIMIT_PS) --named $(foreach port,$(HANDOFF_NAMED_$*),'$(port)') \
		--out $(HANDOFF)/$*/port_slack.txt > $(HANDOFF_WORK)/$*/logs/compare.log 2>&1 \
		|| { tail -12 $(HANDOFF_WORK)/$*/logs/compare.log; exit 1; }
	@grep -h "largest difference\|^Result" $(HANDOFF)/$*/port_slack.txt | sed "s/^/handoff: $* /"

# Measure the clock insertion at the registers, SRAMs and engines at each corner, under the functional constraints
$(HANDOFF_MADE:%=handoff-insertion-%): handoff-insertion-%: handoff-copy-% handoff-copy-pyr_engine
	@for corner in $(HANDOFF_CORNERS); do \
		$(STAGE) --name handoff-insertion-$*-$$corner --stamp $(HANDOFF_WORK)/$*/.insertion_$$corner.stamp \
			--log $(HANDOFF_WORK)/$*/logs/insertion_$$corner.log \
			--inputs $(call handoff_layout,$*)/final/$*.odb $(HANDOFF)/$*/$*_$$corner.spef $(call handoff_constraints,$*)/func.sdc \
			$(call handoff_top_inputs,$*) $(HANDOFF_SESSION) flow/handoff/insertion.tcl \
			--outputs $(HANDOFF_WORK)/$*/insertion_$$corner.txt \
			-- env $(call handoff_env,$*) FLOW_CORNER=$$corner HANDOFF_SDC=$(call handoff_constraints,$*)/func.sdc \
			HANDOFF_SPEF=$(HANDOFF)/$*/$*_$$corner.spef \
			HANDOFF_INSERTION=$(HANDOFF_WORK)/$*/insertion_$$corner.txt $(call layout,flow/handoff/insertion.tcl) || exit 1; \
	done
	@{ echo "Clock insertion of $* in ps from the clk and pclk ports, midway between early and late arrival,"; \
		echo "on the final layout and its parasitics under the constraints of mode func"; echo; \
		printf "%-8s %-6s %-22s %6s %8s %8s %8s\n" corner clock sinks count min mean max; \
		cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$*/insertion_$(corner).txt); } > $(HANDOFF)/$*/clock_insertion.txt
	@echo "handoff: wrote $(HANDOFF)/$*/clock_insertion.txt"

# Read every view back in a fresh session: both abstracts, each netlist, each Liberty view, and both layouts, whose
# bounding box must be the die of the abstract and whose layers the platform's layer map must name
handoff-read-back: $(HANDOFF_LEVELS:%=handoff-copy-%)
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(call read_back,$(HANDOFF_WORK)/logs/read_lef.log,env $(LAYOUT_ENV) \
		HANDOFF_LEFS="$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef)" \
		HANDOFF_DESIGNS="$(HANDOFF_LEVELS)" $(call layout,flow/handoff/read_lef.tcl))
	@for level in $(HANDOFF_LEVELS); do \
		$(call read_back,$(HANDOFF_WORK)/logs/read_netlist_$$level.log,env $(LAYOUT_ENV) DESIGN=$$level \
			HANDOFF_NETLIST=$(HANDOFF)/$$level/$$level.v HANDOFF_LEF=$(HANDOFF)/$$level/$$level.lef \
			$$([ $$level = pyr_top ] && echo BLOCK_LEFS=$(HANDOFF)/pyr_engine/pyr_engine.lef) \
			$(call layout,flow/handoff/read_netlist.tcl)); \
		for corner in $(HANDOFF_CORNERS); do \
			$(call read_back,$(HANDOFF_WORK)/logs/read_liberty_$${level}_$$corner.log,env $(LAYOUT_ENV) DESIGN=$$level \
				HANDOFF_LIBERTY=$(HANDOFF)/$$level/$${level}_$$corner.lib HANDOFF_LEF=$(HANDOFF)/$$level/$$level.lef \
				$(call layout,flow/handoff/read_liberty.tcl)); \
		done; \
	done
	@$(call read_back,$(HANDOFF_WORK)/logs/read_gds.log,env HANDOFF_ENGINE_GDS=$(HANDOFF)/pyr_engine/pyr_engine.gds \
		HANDOFF_TOP_GDS=$(HANDOFF)/pyr_top/pyr_top.gds HANDOFF_ENGINE_COPIES=$(HANDOFF_ENGINE_COPIES) \
		$(KLAYOUT) -zz -r flow/handoff/read_gds.py)
	@for level in $(HANDOFF_LEVELS); do \
		$(call read_back,$(HANDOFF_WORK)/logs/check_gds_$$level.log,env PLATFORM_DIR=$(PLATFORM_DIR) \
			HANDOFF_GDS=$(HANDOFF)/$$level/$$level.gds HANDOFF_CELL=$$level HANDOFF_LEF=$(HANDOFF)/$$level/$$level.lef \
			$(KLAYOUT) -zz -r flow/handoff/check_gds.py); \
	done

# Show that each read-back and the slack comparison fail on a broken copy of one level's views: a truncated
# Liberty view, LEF and GDS, a GDS with a shape on an unmapped layer, a GDS with a shape past the die, and a
# delivered SDC with one output delay 2 ps off
HANDOFF_FAILS_LEVEL ?= pyr_engine
# the output whose delay is moved, where the first one names only untimed ports
HANDOFF_FAILS_PORT ?=
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken
expect_failure = $(2) > $(HANDOFF_BROKEN)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "handoff-fails: $(1): the broken copy passed"; exit 1; \
	elif grep -q "$(3)" $(HANDOFF_BROKEN)/$(1).log; then grep -h "$(3)" $(HANDOFF_BROKEN)/$(1).log | head -2; \
		echo "handoff-fails: $(1): the broken copy failed as it must"; \
	else tail -5 $(HANDOFF_BROKEN)/$(1).log; echo "handoff-fails: $(1): failed for another reason"; exit 1; fi
# the truncated GDS of the level that is broken, and the delivered GDS of the other
handoff_fails_gds = $(if $(filter $(1),$(HANDOFF_FAILS_LEVEL)),$(HANDOFF_BROKEN)/$(1).gds,$(HANDOFF)/$(1)/$(1).gds)

handoff-fails:
	@$(if $(filter $(HANDOFF_FAILS_LEVEL),$(HANDOFF_LEVELS)),true,echo "handoff-fails: no level $(HANDOFF_FAILS_LEVEL)"; exit 1)
	@for file in $(call handoff_files,$(HANDOFF_FAILS_LEVEL)) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds) \
		$(call handoff_top_inputs,$(HANDOFF_FAILS_LEVEL)) $(HANDOFF_WORK)/$(HANDOFF_FAILS_LEVEL)/project_func_slow.tsv; do \
		if [ ! -s $$file ]; then echo "handoff-fails: MISSING $$file; make handoff writes it"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF_BROKEN)
	@mkdir -p $(HANDOFF_BROKEN)/slack
	@$(PYTHON) flow/handoff/break_views.py truncate $(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL)_slow.lib \
		$(HANDOFF_BROKEN)/$(HANDOFF_FAILS_LEVEL)_slow.lib
	@$(call expect_failure,liberty,env $(LAYOUT_ENV) DESIGN=$(HANDOFF_FAILS_LEVEL) \
		HANDOFF_LIBERTY=$(HANDOFF_BROKEN)/$(HANDOFF_FAILS_LEVEL)_slow.lib \
		HANDOFF_LEF=$(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL).lef \
		$(call layout,flow/handoff/read_liberty.tcl),read_back: FAIL .* does not load)
	@$(PYTHON) flow/handoff/break_views.py truncate $(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL).lef \
		$(HANDOFF_BROKEN)/$(HANDOFF_FAILS_LEVEL).lef
	@$(call expect_failure,lef,env $(LAYOUT_ENV) HANDOFF_LEFS=$(HANDOFF_BROKEN)/$(HANDOFF_FAILS_LEVEL).lef \
		HANDOFF_DESIGNS=$(HANDOFF_FAILS_LEVEL) $(call layout,flow/handoff/read_lef.tcl),read_back: FAIL)
	@$(PYTHON) flow/handoff/break_views.py truncate $(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL).gds \
		$(HANDOFF_BROKEN)/$(HANDOFF_FAILS_LEVEL).gds
	@$(call expect_failure,gds,env HANDOFF_ENGINE_GDS=$(call handoff_fails_gds,pyr_engine) \
		HANDOFF_TOP_GDS=$(call handoff_fails_gds,pyr_top) HANDOFF_ENGINE_COPIES=$(HANDOFF_ENGINE_COPIES) \
		$(KLAYOUT) -zz -r flow/handoff/read_gds.py,read_back: FAIL .* does not load)
	@$(PYTHON) flow/handoff/break_views.py gds-layer $(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL).gds \
		$(HANDOFF_BROKEN)/layer/$(HANDOFF_FAILS_LEVEL).gds
	@$(call expect_failure,gds-layer,env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_GDS=$(HANDOFF_BROKEN)/layer/$(HANDOFF_FAILS_LEVEL).gds \
		HANDOFF_CELL=$(HANDOFF_FAILS_LEVEL) HANDOFF_LEF=$(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL).lef \
		$(KLAYOUT) -zz -r flow/handoff/check_gds.py,read_back: FAIL .* layers not in the layer map)
	@$(PYTHON) flow/handoff/break_views.py gds-outside $(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL).gds \
		$(HANDOFF_BROKEN)/outside/$(HANDOFF_FAILS_LEVEL).gds
	@$(call expect_failure,gds-outside,env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_GDS=$(HANDOFF_BROKEN)/outside/$(HANDOFF_FAILS_LEVEL).gds \
		HANDOFF_CELL=$(HANDOFF_FAILS_LEVEL) HANDOFF_LEF=$(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL).lef \
		$(KLAYOUT) -zz -r flow/handoff/check_gds.py,read_back: FAIL .* is not the die)
	@$(PYTHON) flow/handoff/break_views.py shift-delay $(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL)_func_slow.sdc \
		$(HANDOFF_BROKEN)/$(HANDOFF_FAILS_LEVEL)_func_slow.sdc $(if $(HANDOFF_FAILS_PORT),--port '$(HANDOFF_FAILS_PORT)')
	@cp $(HANDOFF_WORK)/$(HANDOFF_FAILS_LEVEL)/project_func_slow.tsv $(HANDOFF_BROKEN)/slack/
	@env $(call handoff_env,$(HANDOFF_FAILS_LEVEL)) FLOW_CORNER=slow HANDOFF_SDC=$(HANDOFF_BROKEN)/$(HANDOFF_FAILS_LEVEL)_func_slow.sdc \
		HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL)_slow.spef \
		HANDOFF_SLACKS=$(HANDOFF_BROKEN)/slack/delivered_func_slow.tsv \
		$(call layout,flow/handoff/check_sdc.tcl) > $(HANDOFF_BROKEN)/check_sdc.log 2>&1 || { tail -5 $(HANDOFF_BROKEN)/check_sdc.log; exit 1; }
	@$(call expect_failure,slack,$(PYTHON) flow/handoff/compare_slack.py --level $(HANDOFF_FAILS_LEVEL) \
		--work $(HANDOFF_BROKEN)/slack --modes func --corners slow --limit $(HANDOFF_LIMIT_PS) \
		--out $(HANDOFF_BROKEN)/port_slack.txt,differs by)
