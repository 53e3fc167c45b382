# Top stage dependencies from the clock tree on
# Read after the stock flow's Makefile, so that a change of a later hook
# restarts the flow at its own stage and leaves placement alone.

TOP_LATE_DIR := $(PROJECT_ROOT)/flow/ecr_router

$(RESULTS_DIR)/4_1_cts.odb: $(TOP_LATE_DIR)/cts_setup.tcl $(TOP_LATE_DIR)/cts_repair.tcl $(DESIGN_CONFIG)
$(RESULTS_DIR)/5_1_grt.odb: $(TOP_LATE_DIR)/route_setup.tcl
$(LOG_DIR)/6_report.log: $(TOP_LATE_DIR)/final_setup.tcl

# Shift mode after the tree, one corner a session: the phases matched at
# FF, then scan-path hold at FF and at SS
# This replaces the flow's copy of the tree stage's database.
TOP_SHIFT_HOLD = SHIFT_HOLD_IN=$(1) SHIFT_HOLD_OUT=$(2) SHIFT_HOLD_STEP=$(3) SHIFT_HOLD_LIBS="$(4)" \
  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(TOP_LATE_DIR)/shift_hold.tcl > $(LOG_DIR)/4_2_shift_hold_$(3).log 2>&1 \
  || (tail -20 $(LOG_DIR)/4_2_shift_hold_$(3).log; exit 1)

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_1_cts.odb $(TOP_LATE_DIR)/shift_hold.tcl $(TOP_LATE_DIR)/scan_ends.tcl $(TOP_SHIFT_SDC)
	$(call TOP_SHIFT_HOLD,$<,$(RESULTS_DIR)/4_2_shift_phases.odb,phases,$(FAST_LIB_FILES))
	$(call TOP_SHIFT_HOLD,$(RESULTS_DIR)/4_2_shift_phases.odb,$(RESULTS_DIR)/4_2_shift_hold_fast.odb,fast,$(FAST_LIB_FILES))
	$(call TOP_SHIFT_HOLD,$(RESULTS_DIR)/4_2_shift_hold_fast.odb,$@,slow,$(SLOW_LIB_FILES))
	@grep -h 'shift_hold:' $(LOG_DIR)/4_2_shift_hold_*.log

# Timing repair on the routed database, on extracted wires
# Capture mode is repaired at both corners in one session, and setup again
# at SS alone. Hold on the input ports follows at FF, one corner and one mode
# a session as sign-off reads the port budgets, where the setup slack noted
# at SS covers the delay. Shift mode is repaired at FF and at SS last. This
# replaces the flow's copy of the routing stage's database.
TOP_ECO_SPEF  = $(RESULTS_DIR)/5_4_eco.spef
TOP_ECO_SLACK = $(RESULTS_DIR)/5_4_eco_port_setup.txt
TOP_FUNC_SDC  = $(PROJECT_ROOT)/constraints/ecr_router/func.sdc
TOP_ECO = ECO_STEP=$(1) ECO_CORNER=$(2) ECO_IN=$(3) ECO_OUT=$(4) ECO_SDC=$(5) ECO_SPEF=$(TOP_ECO_SPEF) \
  ECO_SLACK_FILE=$(TOP_ECO_SLACK) ECO_HOLD_MARGIN=2 $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) \
  -exit $(TOP_LATE_DIR)/eco.tcl > $(LOG_DIR)/5_4_eco_$(1)$(2)$(6).log 2>&1 \
  || (tail -20 $(LOG_DIR)/5_4_eco_$(1)$(2)$(6).log; exit 1)

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_3_fillcell.odb $(TOP_LATE_DIR)/eco.tcl $(TOP_LATE_DIR)/scan_ends.tcl \
  $(TOP_CTS_SDC) $(TOP_SHIFT_SDC) $(TOP_FUNC_SDC)
	$(call TOP_ECO,extract,,$<,,$(TOP_CTS_SDC))
	$(call TOP_ECO,capture,,$<,$(RESULTS_DIR)/5_4_eco_capture.odb,$(TOP_CTS_SDC))
	$(call TOP_ECO,setup,slow,$(RESULTS_DIR)/5_4_eco_capture.odb,$(RESULTS_DIR)/5_4_eco_setup.odb,$(TOP_CTS_SDC))
	rm -f $(TOP_ECO_SLACK)
	$(call TOP_ECO,port_budget,slow,$(RESULTS_DIR)/5_4_eco_setup.odb,,$(TOP_CTS_SDC),_capture)
	$(call TOP_ECO,port_budget,slow,$(RESULTS_DIR)/5_4_eco_setup.odb,,$(TOP_FUNC_SDC),_func)
	$(call TOP_ECO,port_hold,fast,$(RESULTS_DIR)/5_4_eco_setup.odb,$(RESULTS_DIR)/5_4_eco_port_capture.odb,$(TOP_CTS_SDC),_capture)
	$(call TOP_ECO,port_hold,fast,$(RESULTS_DIR)/5_4_eco_port_capture.odb,$(RESULTS_DIR)/5_4_eco_port_func.odb,$(TOP_FUNC_SDC),_func)
	$(call TOP_ECO,shift,fast,$(RESULTS_DIR)/5_4_eco_port_func.odb,$(RESULTS_DIR)/5_4_eco_shift_fast.odb,$(TOP_SHIFT_SDC))
	$(call TOP_ECO,shift,slow,$(RESULTS_DIR)/5_4_eco_shift_fast.odb,$@,$(TOP_SHIFT_SDC))
	@grep -h '^eco:' $(LOG_DIR)/5_4_eco_capture.log $(LOG_DIR)/5_4_eco_setupslow.log \
	  $(LOG_DIR)/5_4_eco_port_*.log $(LOG_DIR)/5_4_eco_shiftfast.log $(LOG_DIR)/5_4_eco_shiftslow.log
