# Flat static drop of the top with its engines

# Keep the includer's default goal
DROP_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Final layouts, the sign-off's power tables and the feed list
DROP_TOP_DEF      ?= $(TOP)/final/pyr_top.def
DROP_ENGINE_DEF   ?= $(ENGINE)/final/pyr_engine.def
DROP_ENGINE_LEF   ?= $(ENGINE)/final/views/pyr_engine.lef
DROP_ENGINE_POWER ?= $(BUILD)/signoff/pyr_engine/power/instances.tsv
DROP_TOP_POWER    ?= $(BUILD)/signoff/pyr_top/power/instances.tsv
DROP_FEEDS        ?= signoff/pyr_top.feeds.toml
# The limits files whose macro estimates the macros draw
DROP_ENGINE_LIMITS ?= signoff/pyr_engine.limits.toml
DROP_TOP_LIMITS    ?= signoff/pyr_top.limits.toml
DROP_KIT          ?= $(KIT)
DROP_WORK         ?= $(CHECKS)/flat_drop
# A macro draws the estimate of the limits files added to its table figure, as the sign-off does, or with estimate that alone
DROP_MACRO_POWER  ?= added
# The twin takes the bumps off the engines named here, or else off the later half of the top's engines
# (u_engine2 and u_engine3, the east column, of four)
DROP_BARE_ENGINE  ?=

DROP = $(CHECK)/flat_drop.py --top-def $(DROP_TOP_DEF) --engine-def $(DROP_ENGINE_DEF) --engine-lef $(DROP_ENGINE_LEF) \
	--engine-power $(DROP_ENGINE_POWER) --top-power $(DROP_TOP_POWER) --kit $(DROP_KIT) --platform $(PLATFORM_DIR) \
	--macro-power $(DROP_MACRO_POWER) --engine-limits $(DROP_ENGINE_LIMITS) --top-limits $(DROP_TOP_LIMITS) \
	--timer "$(CHECK_TIMER)" --threads $(CHECK_THREADS) --results $(CHECKS)

# The same solve in OpenROAD's solver, which must agree with the check's own
DROP_SECOND_TIMER ?= openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: flat-drop flat-drop-fails flat-drop-solvers

flat-drop:
	@$(DROP) --feeds $(DROP_FEEDS) --work $(DROP_WORK)

flat-drop-fails:
	@$(PYTHON) checks/drop_feeds.py $(DROP_FEEDS) $(FIXTURES)/bare_engine.feeds.toml --def $(DROP_TOP_DEF) \
		--lef $(DROP_ENGINE_LEF) $(if $(strip $(DROP_BARE_ENGINE)),--instance $(DROP_BARE_ENGINE))
	@$(call expect_miss,flat-drop-fails,$(DROP) --feeds $(FIXTURES)/bare_engine.feeds.toml \
		--work $(DROP_WORK)/fails --name flat-drop-fails)

flat-drop-solvers:
	@$(DROP) --feeds $(DROP_FEEDS) --work $(DROP_WORK) --name flat-drop
	@$(DROP) --feeds $(DROP_FEEDS) --work $(DROP_WORK) --timer "$(DROP_SECOND_TIMER)" --name flat-drop-second
	@$(CHECK)/drop_solvers.py $(DROP_WORK)/flat-drop $(DROP_WORK)/flat-drop-second --names own OpenROAD \
		--results $(CHECKS) --name flat-drop-solvers

.DEFAULT_GOAL := $(DROP_DEFAULT_GOAL)
