# Flat timing sessions of the target checks run in the router's own binary, which reads a
# partition SPEF into its instance path in seconds.

TARGETS_THREADS ?= 3
TARGETS_TIMER = $(LAYPNR) -exit -no_init -no_splash -threads $(TARGETS_THREADS)
