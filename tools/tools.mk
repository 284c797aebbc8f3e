# Tool commands of the flow. Every other make file and script names only these variables.

THREADS ?= 4

# synthesis
SYNTH      ?= gatesyn
SYNTH_RUN  = $(SYNTH) --threads $(THREADS)

# placement, clock tree, routing (takes OpenROAD commands and scripts)
LAYOUT     ?= laypnr
LAYOUT_RUN = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS)

# simulation
SIM        ?= poppy

# equivalence
EQUIV      ?= eqcheck
