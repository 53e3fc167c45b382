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
# Each step's DEF is extracted in a session of its own, as sign-off extracts
# it. Capture mode is repaired at both corners in one session, and setup
# again at SS alone. Hold on the input ports follows at FF, one corner and
# one mode a session as sign-off reads the port budgets, where the setup
# slack noted at SS covers the delay. The shift phases are then spaced from
# their arrivals at SS and FF, and shift mode is repaired at FF and at SS
# last. This replaces the flow's copy of the routing stage's database.
# Each run writes its reports under its own name, the log's.
TOP_ECO_SPEF  = $(RESULTS_DIR)/5_4_eco.spef
TOP_ECO_SLACK = $(RESULTS_DIR)/5_4_eco_port_setup.txt
TOP_ECO_PHASES = $(RESULTS_DIR)/5_4_eco_phases_slow.txt
TOP_FUNC_SDC  = $(PROJECT_ROOT)/constraints/ecr_router/func.sdc
TOP_ECO = ECO_STEP=$(1) ECO_CORNER=$(2) ECO_RUN=$(1)$(2)$(6) ECO_IN=$(3) ECO_OUT=$(4) ECO_DEF=$(basename $(4)).def ECO_SDC=$(5) \
  ECO_SPEF=$(TOP_ECO_SPEF) ECO_SLACK_FILE=$(TOP_ECO_SLACK) ECO_HOLD_MARGIN=2 \
  ECO_PHASE_FILE=$(TOP_ECO_PHASES) ECO_PHASE_SLOW_RATIO=1.95 \
  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) \
  -exit $(TOP_LATE_DIR)/eco.tcl > $(LOG_DIR)/5_4_eco_$(1)$(2)$(6).log 2>&1 \
  || (tail -20 $(LOG_DIR)/5_4_eco_$(1)$(2)$(6).log; exit 1)
TOP_EXTRACT = EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" EXTRACT_KIT=$(PLATFORM_DIR) \
  EXTRACT_DEF=$(basename $(1)).def EXTRACT_SPEF=$(TOP_ECO_SPEF) \
  $(EXTRACT_EXE) -no_init -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/common/extract.tcl \
  > $(LOG_DIR)/5_4_extract_$(notdir $(basename $(1))).log 2>&1 \
  || (tail -20 $(LOG_DIR)/5_4_extract_$(notdir $(basename $(1))).log; exit 1)

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_3_fillcell.odb $(TOP_LATE_DIR)/eco.tcl $(TOP_LATE_DIR)/scan_ends.tcl \
  $(PROJECT_ROOT)/flow/common/extract.tcl $(TOP_CTS_SDC) $(TOP_SHIFT_SDC) $(TOP_FUNC_SDC)
	ODB_IN=$< DEF_OUT=$(RESULTS_DIR)/5_3_fillcell.def $(OPENROAD_EXE) -no_init -exit $(TOP_LATE_DIR)/write_def.tcl \
	  > $(LOG_DIR)/5_4_fillcell_def.log 2>&1 || (tail -20 $(LOG_DIR)/5_4_fillcell_def.log; exit 1)
	$(call TOP_EXTRACT,$<)
	$(call TOP_ECO,capture,,$<,$(RESULTS_DIR)/5_4_eco_capture.odb,$(TOP_CTS_SDC))
	$(call TOP_EXTRACT,$(RESULTS_DIR)/5_4_eco_capture.odb)
	$(call TOP_ECO,setup,slow,$(RESULTS_DIR)/5_4_eco_capture.odb,$(RESULTS_DIR)/5_4_eco_setup.odb,$(TOP_CTS_SDC))
	$(call TOP_EXTRACT,$(RESULTS_DIR)/5_4_eco_setup.odb)
	rm -f $(TOP_ECO_SLACK)
	$(call TOP_ECO,port_budget,slow,$(RESULTS_DIR)/5_4_eco_setup.odb,,$(TOP_CTS_SDC),_capture)
	$(call TOP_ECO,port_budget,slow,$(RESULTS_DIR)/5_4_eco_setup.odb,,$(TOP_FUNC_SDC),_func)
	$(call TOP_ECO,port_hold,fast,$(RESULTS_DIR)/5_4_eco_setup.odb,$(RESULTS_DIR)/5_4_eco_port_capture.odb,$(TOP_CTS_SDC),_capture)
	$(call TOP_EXTRACT,$(RESULTS_DIR)/5_4_eco_port_capture.odb)
	$(call TOP_ECO,port_hold,fast,$(RESULTS_DIR)/5_4_eco_port_capture.odb,$(RESULTS_DIR)/5_4_eco_port_func.odb,$(TOP_FUNC_SDC),_func)
	$(call TOP_EXTRACT,$(RESULTS_DIR)/5_4_eco_port_func.odb)
	$(call TOP_ECO,phase_arrivals,slow,$(RESULTS_DIR)/5_4_eco_port_func.odb,,$(TOP_SHIFT_SDC))
	$(call TOP_ECO,phases,fast,$(RESULTS_DIR)/5_4_eco_port_func.odb,$(RESULTS_DIR)/5_4_eco_phases.odb,$(TOP_SHIFT_SDC))
	$(call TOP_EXTRACT,$(RESULTS_DIR)/5_4_eco_phases.odb)
	$(call TOP_ECO,shift,fast,$(RESULTS_DIR)/5_4_eco_phases.odb,$(RESULTS_DIR)/5_4_eco_shift_fast.odb,$(TOP_SHIFT_SDC))
	$(call TOP_EXTRACT,$(RESULTS_DIR)/5_4_eco_shift_fast.odb)
	$(call TOP_ECO,shift,slow,$(RESULTS_DIR)/5_4_eco_shift_fast.odb,$@,$(TOP_SHIFT_SDC))
	@grep -h '^eco:' $(LOG_DIR)/5_4_eco_capture.log $(LOG_DIR)/5_4_eco_setupslow.log \
	  $(LOG_DIR)/5_4_eco_port_*.log $(LOG_DIR)/5_4_eco_phase_arrivalsslow.log $(LOG_DIR)/5_4_eco_phasesfast.log \
	  $(LOG_DIR)/5_4_eco_shiftfast.log $(LOG_DIR)/5_4_eco_shiftslow.log
