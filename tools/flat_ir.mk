# Grid sessions of the flat IR analysis run in the router's own binary, whose drop analysis
# solves the whole block in seconds.

FLAT_IR_THREADS ?= 4
FLAT_IR_SOLVER = $(LAYPNR) -exit -no_init -no_splash -threads $(FLAT_IR_THREADS)

# netlist and parasitics of the routed top
FLAT_TOP_SESSION = $(LAYPNR) -exit -no_init -no_splash -threads 4
