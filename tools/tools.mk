# The team's tools, and the commands that the flow's make rules run

THREADS ?= 4

# synthesis
SYNTHESIS := gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)

# router
ROUTER := laypnr -no_init -no_splash -threads $(THREADS) -exit
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
ROUTER_OPTIONS := tools/router_options.tcl

# simulator
SIMULATOR := tools/simulate

# equivalence checker
EQUIVALENCE := tools/eqcheck/run

# Pictures come from OpenROAD itself, which the router cannot stand in for.
VIEWER := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# The hand-off's read-back times with OpenSTA. The router's timer read the
# recovered tile's worst setup at SS 12.8 ps below the sign-off's, on the
# sign-off's own netlist, SPEF and constraints, where OpenSTA gave the
# sign-off's figure exactly.
TIMER := sta -no_init -no_splash -threads $(THREADS) -exit
