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

# Simulation
SIM_EXE       ?= poppy
SIM_RUN        = $(SIM_EXE) sim

# Equivalence
EQUIV_EXE     ?= eqcheck
EQUIV_RUN      = $(EQUIV_EXE) --config

# Equivalence rules
include tools/equiv.mk
