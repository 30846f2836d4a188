# Clock tree trace of the grade's top

TREE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TREE_TRACE := $(BUILD)/tree_trace
# the trial top of attempt 5, placed with the reset synchronizer by region, on the trial engine's views
TREE_TRIAL        ?= $(BUILD)/pyr_top_1150_t3
TREE_TRIAL_ENGINE ?= $(BUILD)/pyr_engine_1150_trial2
TREE_COLUMN = $(shell $(PYTHON) -c "import tomllib; \
	print(tomllib.load(open('flow/pyr_top_1150/floorplan.toml', 'rb'))['strip']['prefetch']['master'])")

# Trace one clocked database: $(call tree_trace,RUN,DATABASE,ENGINE)
tree_trace = env $(LAYOUT_ENV) FLOW_THRESHOLDS=RVT,LVT,SLVT FLOW_CORNER=slow SDC=constraints/pyr_top_1150/func.sdc \
	LEVEL_STAGES=flow/pyr_top_1150/stages.toml BLOCK_LEFS=$(3)/final/views/pyr_engine.lef \
	BLOCK_LIBS=$(3)/final/views/pyr_engine_CORNER.lib TRACE_COLUMN=$(TREE_COLUMN) TRACE_RUN=$(1) TRACE_DB=$(2) \
	TRACE_OUT=$(TREE_TRACE)/$(1) $(call layout,flow/common/tree_trace.tcl)

.PHONY: tree-trace tree-trace-fails

tree-trace: $(GRADE_TOP)/clocked.odb $(TREE_TRIAL)/clocked.odb
	@mkdir -p $(TREE_TRACE)
	@$(call tree_trace,kept,$(GRADE_TOP)/clocked.odb,$(GRADE_ENGINE)) > $(TREE_TRACE)/kept.log 2>&1 \
		|| { tail -3 $(TREE_TRACE)/kept.log; exit 1; }
	@grep '^trace:' $(TREE_TRACE)/kept.log
	@$(call tree_trace,trial,$(TREE_TRIAL)/clocked.odb,$(TREE_TRIAL_ENGINE)) > $(TREE_TRACE)/trial.log 2>&1 \
		|| { tail -3 $(TREE_TRACE)/trial.log; exit 1; }
	@grep '^trace:' $(TREE_TRACE)/trial.log
	@for table in sinks paths tree summary; do \
		{ cat $(TREE_TRACE)/kept/$$table.tsv; tail -n +2 $(TREE_TRACE)/trial/$$table.tsv; } > $(TREE_TRACE)/$$table.tsv; \
	done
	@grep -E '	(trunk end|latest sink|engine u_engine[0-3]/clk|register late arrival)' $(TREE_TRACE)/summary.tsv
	@echo "tree-trace: both runs in $(TREE_TRACE)/sinks.tsv, paths.tsv, tree.tsv and summary.tsv"

# The placed database of the kept run has no tree, so the trace must stop on it
tree-trace-fails: $(GRADE_TOP)/placed.odb
	@mkdir -p $(TREE_TRACE)
	@if $(call tree_trace,placed,$(GRADE_TOP)/placed.odb,$(GRADE_ENGINE)) > $(TREE_TRACE)/placed.log 2>&1; then \
		echo "tree-trace-fails: the trace passed on a database without a tree"; exit 1; \
	elif grep -q 'has no tree' $(TREE_TRACE)/placed.log; then \
		grep 'has no tree' $(TREE_TRACE)/placed.log; echo "tree-trace-fails: the trace stopped on the placed database as it must"; \
	else \
		tail -3 $(TREE_TRACE)/placed.log; echo "tree-trace-fails: the trace stopped for another reason"; exit 1; \
	fi

.DEFAULT_GOAL := $(TREE_DEFAULT_GOAL)
