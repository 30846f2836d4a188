# Simulator and timer of the own checks

# The checks keep to three threads, fixed so that runs repeat
CHECK_THREADS ?= 3

# Four-state simulation of a bench: $(CHECK_SIMULATE) TOP FILE_LIST LOG
CHECK_SIMULATE = env SIMULATOR=$(POPPY) SIMULATOR_THREADS=$(CHECK_THREADS) tools/simulate.sh

# A Tcl script of timing commands: $(CHECK_TIMER) SCRIPT
CHECK_TIMER = $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit
