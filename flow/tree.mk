# Clock tree trace of the grade's top

TREE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TREE_TRACE := $(BUILD)/tree_trace
# the trial top of attempt 5, placed with the reset synchronizer by region, on the trial engine's views
TREE_TRIAL        ?= $(BUILD)/pyr_top_1150_t3
TREE_TRIAL_ENGINE ?= $(BUILD)/pyr_engine_1150_trial2
TREE_COLUMN = $(shell $(PYTHON) -c "import tomllib; \
	print(tomllib.load(open('flow/pyr_top_1150/floorplan.toml', 'rb'))['strip']['prefetch']['master'])")

# Trace one clocked database: $(call tree_trace,RUN,DATABASE,ENGINE[,SDC,STAGES,THRESHOLDS])
tree_trace = env $(LAYOUT_ENV) FLOW_THRESHOLDS=$(or $(6),RVT,LVT,SLVT) FLOW_CORNER=slow \
	SDC=$(or $(4),constraints/pyr_top_1150/func.sdc) LEVEL_STAGES=$(or $(5),flow/pyr_top_1150/stages.toml) \
	BLOCK_LEFS=$(3)/final/views/pyr_engine.lef BLOCK_LIBS=$(3)/final/views/pyr_engine_CORNER.lib \
	TRACE_COLUMN=$(TREE_COLUMN) TRACE_RUN=$(1) TRACE_DB=$(2) TRACE_OUT=$(TREE_TRACE)/$(1) $(call layout,flow/common/tree_trace.tcl)

# The low-power part's top and a second run of it placed at a density of 0.61 in place of 0.60
TREE_LP_SECOND ?= $(BUILD)/pyr_top_lp_r5
tree_trace_lp = $(call tree_trace,$(1),$(2)/clocked.odb,$(LP_ENGINE),constraints/pyr_top/func.sdc,flow/pyr_top_lp/stages.toml,RVT$(comma)LVT)
comma := ,
.PHONY: tree-trace-lp
tree-trace-lp:
	@mkdir -p $(TREE_TRACE)
	@for run in lp:$(LP_TOP) lp_second:$(TREE_LP_SECOND); do name=$${run%%:*}; folder=$${run#*:}; \
		if [ $$name = lp ]; then $(call tree_trace_lp,lp,$(LP_TOP)) > $(TREE_TRACE)/lp.log 2>&1 || { tail -3 $(TREE_TRACE)/lp.log; exit 1; }; \
		else $(call tree_trace_lp,lp_second,$(TREE_LP_SECOND)) > $(TREE_TRACE)/lp_second.log 2>&1 || { tail -3 $(TREE_TRACE)/lp_second.log; exit 1; }; fi; \
		grep '^trace:' $(TREE_TRACE)/$$name.log; \
	done
	@grep -h -E '	(trunk end|latest sink|engine u_engine[0-3]/clk|register late arrival)' $(TREE_TRACE)/lp/summary.tsv $(TREE_TRACE)/lp_second/summary.tsv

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
