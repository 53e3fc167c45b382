# Stage dependencies on the project's hooks
# Read after the stock flow's Makefile, so that a change of a hook restarts the
# flow from the stage that runs it.

$(RESULTS_DIR)/2_1_floorplan.odb: $(PROJECT_ROOT)/flow/common/scan_swap.tcl \
  $(PROJECT_ROOT)/flow/ecr_partition/grid.tcl $(DESIGN_CONFIG)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(PROJECT_ROOT)/flow/ecr_partition/grid.tcl
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(PROJECT_ROOT)/flow/ecr_partition/bus_column.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(PROJECT_ROOT)/flow/common/scan_stitch.tcl \
  $(PROJECT_ROOT)/flow/common/spare_cells.tcl $(PROJECT_ROOT)/flow/common/global_place_hooks.tcl
$(RESULTS_DIR)/3_4_place_resized.odb: $(PROJECT_ROOT)/flow/common/port_ties.tcl \
  $(PROJECT_ROOT)/flow/ecr_partition/place_repair.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(PROJECT_ROOT)/flow/ecr_partition/place_report.tcl
