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

# synthesis script for either level; the caller exports SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_SDC,
# SYNTH_MACRO_LIBS, SYNTH_MACRO_LEFS and SYNTH_OUT_DIR
SYNTH_TCL    = tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT = env THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) $(SYNTH_TCL)

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Supply drop at the grid stage, with the open tool that the sign-off run
# solves with: the layout tool's own solver read the earlier grid at about
# half the sign-off run's drop (document Tools, section Steps).
GRID_DROP     ?= openroad
GRID_DROP_RUN = $(GRID_DROP) -exit -no_init -no_splash -threads $(THREADS)

# GDS merge and pictures, with the open tools
GDS_MERGE   ?= klayout -zz
PICTURE     ?= openroad
PICTURE_RUN = $(PICTURE) -exit -no_init -no_splash -threads $(THREADS)

# The layout tool opens each file that it writes with a banner line of its own. The hand-off views
# carry the project's header in its place, so the line is taken out.
VIEW_UNBANNER = sed -i -e '1{/^\# generated-by: /d;/^\/\* generated-by: .*\*\/$$/d}'
