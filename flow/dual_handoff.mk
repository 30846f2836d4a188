# Release 1.6: hand-off views of the two-engine derivative

DUAL_HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

DUAL_HANDOFF        := $(BUILD)/handoff_dual
DUAL_HANDOFF_WORK   := $(BUILD)/handoff_dual_work
DUAL_HANDOFF_ENGINE := $(BUILD)/handoff_lp

# The top's views are written afresh from its final layout. The engine's folder is copied whole from the part's
# hand-off, whose views the top was laid out on, so the engine is neither timed nor written again. No layout
# target runs here, because a layout target of the derivative also redoes the part's hand-off: make dual-top
# must have written the top's layout first.
DUAL_HANDOFF_VARS = $(DUAL_VARS) HANDOFF=$(DUAL_HANDOFF) HANDOFF_WORK=$(DUAL_HANDOFF_WORK) HANDOFF_BUILDS= \
	HANDOFF_ENGINE_BUILD=$(LP_ENGINE) HANDOFF_TOP_BUILD=$(DUAL_TOP) \
	HANDOFF_ENGINE_FROM=$(DUAL_HANDOFF_ENGINE) HANDOFF_ENGINE_COPIES=2 \
	HANDOFF_ROUTING_OBSTRUCTIONS=1

# Scan chain and spare tables of each level, read back against its own netlist
dual_handoff_tables = $(DUAL_HANDOFF)/$(1)/$(1)_scan_chains.tsv $(DUAL_HANDOFF)/$(1)/$(1)_spares.tsv
dual_read_tables = env $(LAYOUT_ENV) DESIGN=$(1) HANDOFF_NETLIST=$(DUAL_HANDOFF)/$(1)/$(1).v \
	HANDOFF_LEF=$(DUAL_HANDOFF)/$(1)/$(1).lef $(if $(filter pyr_top,$(1)),BLOCK_LEFS=$(DUAL_HANDOFF)/pyr_engine/pyr_engine.lef) \
	HANDOFF_TABLES="$(2)" $(call layout,flow/handoff/read_netlist.tcl)

.PHONY: dual-handoff dual-handoff-fails

# Stop where the top was laid out on other engine views, such as CI's placed engine
dual_handoff_views = $(if $(filter $(DUAL_HANDOFF_ENGINE)/pyr_engine,$(DUAL_ENGINE_VIEWS)),true,\
	echo "handoff: the top was laid out on $(DUAL_ENGINE_VIEWS), not on $(DUAL_HANDOFF_ENGINE)/pyr_engine"; exit 1)

dual-handoff:
	@$(dual_handoff_views)
	@$(MAKE) --no-print-directory handoff $(DUAL_HANDOFF_VARS)
# Copy the top's spare table, since the engine's came with its folder
	@cp $(DUAL_TOP)/spares.tsv $(DUAL_HANDOFF)/pyr_top/pyr_top_spares.tsv
	@echo "handoff: the spare cells' places of pyr_top are in $(DUAL_HANDOFF)/pyr_top/pyr_top_spares.tsv"
# Read the tables of both levels back
	@mkdir -p $(DUAL_HANDOFF_WORK)/logs
	@$(call read_back,$(DUAL_HANDOFF_WORK)/logs/read_tables_pyr_engine.log,\
		$(call dual_read_tables,pyr_engine,$(call dual_handoff_tables,pyr_engine)))
	@$(call read_back,$(DUAL_HANDOFF_WORK)/logs/read_tables_pyr_top.log,\
		$(call dual_read_tables,pyr_top,$(call dual_handoff_tables,pyr_top)))

# The part's checks on broken copies of the top's LEF, Liberty, GDS and delivered SDC, then a scan chain table
# that names a flop the netlist lacks. The moved output delay is that of m_axi_awvalid, because the first one of
# the top names only the address bits that the bus rules hold constant, whose slack no delay can change.
dual-handoff-fails:
	@$(dual_handoff_views)
	@$(MAKE) --no-print-directory handoff-fails $(DUAL_HANDOFF_VARS) HANDOFF_FAILS_LEVEL=pyr_top HANDOFF_FAILS_PORT=m_axi_awvalid
	@mkdir -p $(DUAL_HANDOFF_WORK)/broken/tables
	@$(PYTHON) flow/handoff/break_views.py table-instance $(DUAL_HANDOFF)/pyr_top/pyr_top_scan_chains.tsv \
		$(DUAL_HANDOFF_WORK)/broken/tables/pyr_top_scan_chains.tsv
	@log=$(DUAL_HANDOFF_WORK)/broken/tables/read_tables.log; \
	if $(call dual_read_tables,pyr_top,$(DUAL_HANDOFF_WORK)/broken/tables/pyr_top_scan_chains.tsv) > $$log 2>&1; then \
		echo "handoff-fails: tables: the broken copy passed"; exit 1; \
	elif grep -q "read_back: FAIL .* no instance" $$log; then \
		grep -h "read_back: FAIL" $$log; echo "handoff-fails: tables: the broken copy failed as it must"; \
	else tail -5 $$log; echo "handoff-fails: tables: failed for another reason"; exit 1; fi

.DEFAULT_GOAL := $(DUAL_HANDOFF_DEFAULT_GOAL)
