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
# 668.196 by 296.73 um (12334 sites by 1091 rows in the core, 198,274 um2):
# the four partitions in a row with 10 um channels, a bus edge column at each
# end and the south strip, under the specification's goal of 198,500 um2
export DIE_AREA          = 0 0 668.196 296.73
export CORE_AREA         = 1.08 1.08 667.116 295.65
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
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/global_place_hooks.tcl
export POST_RESIZE_TCL       = $(TOP_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_finish.tcl
export TNS_END_PERCENT       = 100

# Spare cells
# The partition's cluster, on an 18 um grid over the strip and the bus edge
# columns, and kept out of the channels by their blockages. The strip's
# ingress slices and the edge columns' bus flops are sparse, so a square
# counts as logic from 1% of its area in cells up.
export SPARE_CELLS       = INVx2_ASAP7_75t_R:2 INVx4_ASAP7_75t_L:1 BUFx4f_ASAP7_75t_L:1 \
  NAND2x1_ASAP7_75t_R:2 NAND2x2_ASAP7_75t_R:1 NOR2x1_ASAP7_75t_R:2 \
  AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1
export SPARE_TIE         = TIELOx1_ASAP7_75t_R
export SPARE_PITCH       = 18
export SPARE_MARGIN      = 2
export SPARE_MIN_DENSITY = 0.01

# Corners and margins from the clock tree on
# Placement was closed at the slow corner alone and must not change, so the
# make rules turn these on only for the later stages (TOP_LATE=1). The
# partition's routed views stand in for its placed ones there.
ifeq ($(TOP_LATE),1)
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) $(TOP_PART_SLOW_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) $(TOP_PART_FAST_LIB)
export HOLD_SLACK_MARGIN = 5
endif

# Clock tree
# LVT buffers: the top's registers are matched to the partitions' flops, and
# the derates on their latency set the window of every port budget. Timing repair runs in the hook after the constraints are read again,
# because the port budgets follow the built tree. The stage unsets SDC_FILE,
# so the hook finds the capture constraints as TOP_CTS_SDC, and the shift
# constraints, which it repairs for hold, as TOP_SHIFT_SDC.
export PRE_CTS_TCL            = $(TOP_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(TOP_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L
export TOP_CTS_SDC            = $(SDC_FILE)
export TOP_SHIFT_SDC          = $(PROJECT_ROOT)/constraints/ecr_router/shift.sdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_setup.tcl

# No repair on global routes. Their estimate puts the top's registers about
# 150 ps later at SS than the placement estimate and the routed wires do,
# against 55 ps at the partitions' clock pins, and hold repair then pads
# thousands of partition and port paths that meet hold once routed.
export SKIP_INCREMENTAL_REPAIR = 1

# Final stage
# The partition's routed GDS is merged in. The SRAMs have no layout.
export ADDITIONAL_GDS       = $(TOP_PART_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_setup.tcl
