# Tool commands and options

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Thread counts are fixed, so that runs repeat exactly
SYNTH_THREADS   ?= 4
PNR_THREADS     ?= 4
EQCHECK_THREADS ?= 2

# Synthesis of one level: $(call synthesize,TOP,OUT,FILES,SDC,BLACKBOX,INCLUDE)
SYNTH_SCRIPT := tools/synth.tcl
synthesize = env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOX="$(5)" \
	SYNTH_INCLUDE="$(6)" SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT) \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(SYNTH_EXTRA) $(GATESYN) $(SYNTH_SCRIPT)

# One layout stage, a Tcl script of OpenROAD commands: $(call layout,SCRIPT)
layout = $(LAYPNR) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1)

# Physical link of a netlist against the kit copy, and what it says on a missing macro
WITHDRAWN_LINK_MESSAGE := LEF master fakeram_256x64 not found

# Equivalence of the placed engine netlist with its RTL, in functional mode
EQCHECK_SCRIPT := tools/eqcheck_level.py
equivalence = env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQCHECK_THREADS) \
	python3 $(EQCHECK_SCRIPT)
