# Top stage dependencies from the clock tree on
# Read after the stock flow's Makefile, so that a change of a later hook
# restarts the flow at its own stage and leaves placement alone.

TOP_LATE_DIR := $(PROJECT_ROOT)/flow/ecr_router

$(RESULTS_DIR)/4_1_cts.odb: $(TOP_LATE_DIR)/cts_setup.tcl $(TOP_LATE_DIR)/cts_repair.tcl $(DESIGN_CONFIG)
$(RESULTS_DIR)/5_1_grt.odb: $(TOP_LATE_DIR)/route_setup.tcl
$(LOG_DIR)/6_report.log: $(TOP_LATE_DIR)/final_setup.tcl
