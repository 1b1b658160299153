# Commands of the synthesis, layout, simulation and equivalence tools

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# $(call synthesize,SCRIPT,LOG)
synthesize = gatesyn $(1) > $(2) 2>&1

# $(call layout,SCRIPT,LOG)
layout = laypnr -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1) > /dev/null

# Wiring check that the route stage sources
export WIRING_CHECK := tools/wiring.tcl
