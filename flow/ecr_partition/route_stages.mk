# Stage dependencies from the clock tree on
# Read after the stock flow's Makefile, beside stages.mk, so that a change of
# a later hook restarts the flow at its own stage and leaves placement alone.

PART_LATE_DIR := $(PROJECT_ROOT)/flow/ecr_partition

$(RESULTS_DIR)/4_1_cts.odb: $(PART_LATE_DIR)/cts_setup.tcl $(PART_LATE_DIR)/cts_repair.tcl $(DESIGN_CONFIG)
$(RESULTS_DIR)/5_1_grt.odb: $(PART_LATE_DIR)/route_setup.tcl
