# Top layout settings

export DESIGN_NAME     = ecr_router
export DESIGN_NICKNAME = ecr_router
export PLATFORM        = asap7

TOP_DIR := $(PROJECT_ROOT)/flow/ecr_router

# Netlist and constraints. The flow works to capture mode, which holds every
# functional path to the core period and the ring's as well, where
# functional mode gives the ring 5 ns.
export VERILOG_FILES = $(TOP_BUILD)/synth/ecr_router.v
export SDC_FILE      = $(PROJECT_ROOT)/constraints/ecr_router/capture.sdc

# Libraries: slow corner, three thresholds with RVT first for flops and clock buffers
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# SRAMs and the partition
TOP_SRAMS := fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(TOP_PART_LEF)
export ADDITIONAL_LIBS = $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) $(TOP_PART_SLOW_LIB)

# Floorplan
export DIE_AREA          = 0 0 673 300
export CORE_AREA         = 1.08 1.08 671.92 298.92
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO  = 2 2
export PDN_TCL           = $(TOP_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: the divider, its gates and its reset synchronizer stay plain. The
# reset synchronizers' flops have no scan twin, so they stay off as well.
export SCAN_EXCLUDE    = u_shift_divider.*
export SCAN_CHAINS     = 8
export SCAN_FIRST_PORT = 32
export SCAN_CLOCK_ROOT = u_*_clock_mux.u_mux
export SCAN_LISTING    = $(TOP_BUILD)/scan_chains.txt

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL       = $(TOP_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_finish.tcl
export TNS_END_PERCENT       = 100
