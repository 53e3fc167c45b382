# Partition flow settings

export PLATFORM        = asap7
export DESIGN_NAME     = ecr_partition
export DESIGN_NICKNAME = ecr_partition
export FLOW_VARIANT    = base

# The project's make passes both folders
export PROJECT_ROOT
export PART_BUILD
PART_FLOW := $(PROJECT_ROOT)/flow/ecr_partition
COMMON    := $(PROJECT_ROOT)/flow/common

# Netlist and constraints
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(PART_BUILD)/synth/ecr_partition.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/ecr_partition/func.sdc

# Libraries
# RVT comes first, so taps, ties and fill are RVT; synthesis picks the others.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# 152.82 by 228.96 um (34,990 um2), under the specification's die area goal
# of 35,000 um2, with a core 0.54 um inside the die (2810 sites by 844 rows).
# A margin of 1.08 um left a core that the routed block filled to 62.1%.
export DIE_AREA          = 0 0 152.82 228.96
export CORE_AREA         = 0.54 0.54 152.28 228.42
export FOOTPRINT_TCL     = $(PART_FLOW)/pins.tcl
export PIN_ORDER_FILE    = $(PART_BUILD)/pin_order.txt
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

# Power grid
export PDN_TCL = $(PART_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_FLOW)/bus_column.tcl
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL  = $(COMMON)/global_place_hooks.tcl
export SCAN_CHAINS            = 8
export SCAN_LISTING           = $(PART_BUILD)/scan_chains.txt
export PRE_RESIZE_TCL         = $(COMMON)/port_ties.tcl
export POST_RESIZE_TCL        = $(PART_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PART_FLOW)/place_report.tcl

# Spare cells
# A cluster at the centre of every 14 um square that holds logic, clear of the
# SRAM halos: about 1.2% of the cell area, since the routed partition may fill
# its core to 62% at most and filled 61.1% without spares.
export SPARE_CELLS       = INVx2_ASAP7_75t_R:2 INVx4_ASAP7_75t_L:1 BUFx4f_ASAP7_75t_L:1 \
  NAND2x1_ASAP7_75t_R:2 NAND2x2_ASAP7_75t_R:1 NOR2x1_ASAP7_75t_R:2 \
  AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1
export SPARE_TIE         = TIELOx1_ASAP7_75t_R
export SPARE_PITCH       = 14
export SPARE_MARGIN      = 2.16
export SPARE_MIN_DENSITY = 0.2

# Routing layers
# Signals stay on M1 to M6, and the top joins the M6 supply pins from M7.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Corners and margins from the clock tree on
# Placement was closed at the slow corner alone and must not change, so the
# make rules turn these on only for the later stages (PART_LATE=1). The fast
# corner lets repair see hold there. The hold margin covers what flat timing
# at the top reads worse than the partition alone (about 5 ps), and what
# routing takes back from the repair on estimated wires (a 5 ps margin ended
# at +0.3 ps on the bus inputs at FF, run part-r04).
ifeq ($(PART_LATE),1)
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 8
endif

# Clock tree
# Timing repair runs in the hook after the constraints are read again,
# because the port budgets follow the built tree. The stage unsets SDC_FILE,
# so the hook finds the constraints as PART_SDC.
export PRE_CTS_TCL            = $(PART_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(PART_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# LVT buffers: the RVT tree reached 329 to 339 ps at SS (run part-r03), and
# the top's registers are matched to the partition's flops, so its insertion
# delay sets theirs, and the derates on it set the top's port hold window.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L
export PART_SDC               = $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/route_setup.tcl
