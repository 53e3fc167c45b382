# Tool names and options

# Synthesis
SYNTH_EXE     ?= gatesyn
SYNTH_SCRIPT  := $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_RUN      = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route, also the stock flow's OpenROAD executable
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_RUN        = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

# Pictures need the open OpenROAD, which reads DEF but not the router's database
IMAGE_EXE     ?= openroad

# Extraction of routed wires in the open OpenROAD, from DEF, as sign-off
# extracts them: the router's own extraction reads about 8% more capacitance
EXTRACT_EXE   ?= openroad
EXTRACT_RUN    = $(EXTRACT_EXE) -no_init -threads $(NUM_CORES) -exit

# Simulation
SIM_EXE       ?= poppy
SIM_RUN        = $(SIM_EXE) sim

# Equivalence
EQUIV_EXE     ?= eqcheck
EQUIV_RUN      = $(EQUIV_EXE) --config

# Equivalence rules
include tools/equiv.mk
