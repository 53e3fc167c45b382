# Top build rules

TOP_DIR     := $(PROJECT_ROOT)/flow/ecr_router
TOP_BUILD   := $(PROJECT_ROOT)/build/ecr_router
TOP_SYNTH   := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/ecr_router.v
TOP_STAGES  := $(TOP_SYNTH)/stages
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/ecr_router/base
TOP_PLACED  := $(TOP_RESULTS)/3_place.odb
TOP_DEF     := $(TOP_BUILD)/ecr_router_placed.def
TOP_SDC     ?= $(PROJECT_ROOT)/constraints/ecr_router/capture.sdc
TOP_KIT     := $(FLOW_HOME)/platforms/asap7

# The partition's own RTL stays out: the top sees it through its views
TOP_PARTITION_ONLY := ecr_partition ecr_partition_ctrl ecr_score_bank ecr_bank_bist \
  ecr_topk_unit ecr_threshold_mark ecr_best_four ecr_gather_staging ecr_sram_256x128
TOP_RTL := $(filter-out $(TOP_PARTITION_ONLY:%=$(PROJECT_ROOT)/rtl/%.sv), \
  $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

# Placed partition views once they exist, else the provisional ones
TOP_PART_VIEWS := $(PROJECT_ROOT)/build/ecr_partition/views
TOP_STUB       := $(TOP_BUILD)/stub
ifneq ($(wildcard $(TOP_PART_VIEWS)/ecr_partition.lef),)
TOP_PART_LEF := $(TOP_PART_VIEWS)/ecr_partition.lef
TOP_PART_LIB  = $(TOP_PART_VIEWS)/ecr_partition_$(1).lib
else
TOP_PART_LEF := $(TOP_STUB)/ecr_partition.lef
TOP_PART_LIB  = $(TOP_STUB)/ecr_partition_$(1).lib
endif

TOP_SRAMS := fakeram_256x64 fakeram7_256x32 fakeram7_64x256
TOP_VT    := RVT LVT SLVT

# Slow corner; SRAMs and partition last, since the first file sets the units
TOP_SLOW_LIBS := \
  $(foreach vt,$(TOP_VT), \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(TOP_SRAMS:%=$(TOP_KIT)/lib/NLDM/%.lib) \
  $(call TOP_PART_LIB,SS)

TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_SRAMS:%=$(TOP_KIT)/lef/%.lef) \
  $(TOP_PART_LEF)

# DFFHQx4 has no scan twin. DFFASRHQN stays free for the reset synchronizers.
TOP_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
TOP_FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Provisional partition views
$(TOP_STUB)/ecr_partition.lef: $(TOP_DIR)/partition_stub.py $(PROJECT_ROOT)/doc/interface.rst
	python3 $(TOP_DIR)/partition_stub.py --spec $(PROJECT_ROOT)/doc/interface.rst --out $(TOP_STUB)

$(TOP_STUB)/ecr_partition_%.lib: $(TOP_STUB)/ecr_partition.lef
	@test -f $@

# Synthesis, with the partition as a cell of its view
.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_PART_LEF) $(call TOP_PART_LIB,SS)
	@mkdir -p $(TOP_SYNTH)
	@echo "top-synth: $(words $(TOP_RTL)) RTL files, partition view $(TOP_PART_LEF)"
	SYNTH_TOP=ecr_router SYNTH_OUT=$@ SYNTH_REPORTS=$(TOP_SYNTH)/reports \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_SDC=$(TOP_SDC) SYNTH_STAGES=$(TOP_STAGES) \
	NUM_CORES=$(NUM_CORES) $(SYNTH_RUN) > $(TOP_SYNTH)/synth.log 2>&1 \
	  || (tail -30 $(TOP_SYNTH)/synth.log; exit 1)
	@$(call NETLIST_SUMMARY,$@,$(TOP_SYNTH)/summary.txt,$(call TOP_PART_LIB,SS),top-synth)

# Layout through placement, in the stock flow with the top's hooks
TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_BUILD) \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
  PROJECT_ROOT=$(PROJECT_ROOT) TOP_BUILD=$(TOP_BUILD) \
  TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_SLOW_LIB=$(call TOP_PART_LIB,SS) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Hand the netlist to the flow without running its own synthesis. The flow
# takes these two files as old (-o), so clear every stage built from them.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	@mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# The stock flow does not follow its hooks, so clear the stages behind each
# changed hook and let it redo them
$(TOP_BUILD)/floorplan.stamp: $(TOP_DIR)/config.mk $(TOP_DIR)/floorplan.tcl \
    $(PROJECT_ROOT)/flow/common/scan_swap.tcl $(TOP_PART_LEF)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	@touch $@

$(TOP_BUILD)/pdn.stamp: $(TOP_DIR)/pdn.tcl $(TOP_BUILD)/floorplan.stamp
	rm -f $(TOP_RESULTS)/2_4_* $(TOP_RESULTS)/2_floorplan.* $(TOP_RESULTS)/3_*
	@touch $@

$(TOP_BUILD)/place.stamp: $(TOP_DIR)/place_repair.tcl $(TOP_DIR)/place_finish.tcl $(PROJECT_ROOT)/flow/common/scan_stitch.tcl \
    $(PROJECT_ROOT)/flow/common/spare_cells.tcl $(PROJECT_ROOT)/flow/common/global_place_hooks.tcl $(TOP_BUILD)/pdn.stamp
	rm -f $(TOP_RESULTS)/3_*
	@touch $@

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/pdn.stamp
	@echo "top-floorplan: restarting from the first stage that changed"
	$(TOP_ORFS) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/place.stamp
	@echo "top-place: restarting from the first stage that changed"
	$(TOP_ORFS) place
	ODB_IN=$(TOP_PLACED) DEF_OUT=$(TOP_DEF) $(PNR_RUN) $(TOP_DIR)/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1
	@echo "top-place: $(TOP_DEF)"

# Timing and layout reports of the placed top, in the mode that TOP_SDC gives
TOP_REPORTS ?= $(TOP_BUILD)/reports
.PHONY: top-report
top-report: $(TOP_DEF)
	TOP_PLACED=$(TOP_PLACED) TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(TOP_REPORTS) \
	TOP_LIBS="$(TOP_SLOW_LIBS)" \
	  $(PNR_RUN) $(TOP_DIR)/report_placed.tcl > $(TOP_BUILD)/report_placed.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/report_placed.log; exit 1)
	@tail -12 $(TOP_REPORTS)/summary.txt

# Pictures of a stage, the placed top unless TOP_STAGE names another: the
# die with macros and pins, and the strip's cells coloured by unit
TOP_STAGE ?= 3_place
.PHONY: top-image
top-image:
	ODB_IN=$(TOP_RESULTS)/$(TOP_STAGE).odb DEF_OUT=$(TOP_BUILD)/$(TOP_STAGE).def \
	  $(PNR_RUN) $(TOP_DIR)/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(TOP_BUILD)/$(TOP_STAGE).def IMAGE=$(TOP_BUILD)/$(TOP_STAGE).png \
	  $(IMAGE_EXE) -no_init -exit $(TOP_DIR)/save_image.tcl > $(TOP_BUILD)/image.log 2>&1
	ODB_IN=$(TOP_RESULTS)/$(TOP_STAGE).odb CELLS_OUT=$(TOP_BUILD)/$(TOP_STAGE)_cells.csv \
	  $(PNR_RUN) $(TOP_DIR)/dump_cells.tcl > $(TOP_BUILD)/dump_cells.log 2>&1
	python3 $(TOP_DIR)/cell_map.py $(TOP_BUILD)/$(TOP_STAGE)_cells.csv $(TOP_BUILD)/$(TOP_STAGE)_strip.png \
	  --scale 2.5 --ymax 70
	@echo "top-image: $(TOP_BUILD)/$(TOP_STAGE).png and $(TOP_BUILD)/$(TOP_STAGE)_strip.png"

# Constraints and taps before routing
.PHONY: top-early
top-early: $(TOP_DEF)
	signoff run signoff/ecr_router_start.toml --early $(TOP_DEF)

# Bump sources for sign-off and the drop estimate on the placed top. Each
# partition is priced at the plan's upper density (1.4 W/mm2 of its area).
TOP_PARTITION_MW ?= 50
.PHONY: top-ir
top-ir: $(TOP_DEF)
	TOP_PLACED=$(TOP_PLACED) TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(TOP_REPORTS) \
	TOP_LIBS="$(TOP_SLOW_LIBS)" PARTITION_MW=$(TOP_PARTITION_MW) PROJECT_ROOT=$(PROJECT_ROOT) \
	BUMP_TOML=$(TOP_BUILD)/power_sources.toml BUMP_VSRC=$(TOP_REPORTS)/bumps \
	  $(PNR_RUN) $(TOP_DIR)/ir_estimate.tcl > $(TOP_BUILD)/ir_estimate.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/ir_estimate.log; exit 1)
	@grep -E "bumps:|ir_estimate:|Worstcase|Average|drop|Total power" $(TOP_BUILD)/ir_estimate.log

# Floorplan and scan check of the placed top, by the project's shared script
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_DEF)
	DEF=$(TOP_DEF) LEFS="$(TOP_LEFS)" EXPECT=$(TOP_DIR)/expect.tcl CHAINS=$(TOP_BUILD)/scan_chains.txt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(PNR_RUN) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Trial global route of the placed top, for congestion only
.PHONY: top-route-trial
top-route-trial: $(TOP_DEF)
	TOP_PLACED=$(TOP_PLACED) TOP_REPORTS=$(TOP_REPORTS) \
	  $(PNR_RUN) $(TOP_DIR)/trial_route.tcl > $(TOP_BUILD)/trial_route.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/trial_route.log; exit 1)
	@grep -A10 "Final congestion report" $(TOP_BUILD)/trial_route.log

# Clock tree, routing and the final stage, in the stock flow after placement
# Only these stages get both corners (TOP_LATE) and the partition's routed
# views and GDS. TOP_LATE_BUILD may name a folder of its own, which then
# starts from a copy of the placed stages, so that the placement of record
# stays as it is.
TOP_LATE_BUILD   ?= $(TOP_BUILD)
TOP_LATE_RESULTS := $(TOP_LATE_BUILD)/orfs/results/asap7/ecr_router/base
TOP_LATE_LOGS    := $(TOP_LATE_BUILD)/orfs/logs/asap7/ecr_router/base
TOP_ROUTED       := $(TOP_LATE_RESULTS)/6_final.odb
TOP_PART_ROUTED  ?= $(PART_BUILD)
TOP_PART_ROUTED_VIEWS := $(TOP_PART_ROUTED)/routed_views
TOP_PART_GDS_FILE     := $(TOP_PART_ROUTED)/orfs/results/asap7/ecr_partition/base/6_final.gds

TOP_LATE_ORFS = $(MAKE) --no-print-directory -C $(TOP_LATE_BUILD) \
  -f $(FLOW_HOME)/Makefile -f $(TOP_DIR)/route_stages.mk \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_LATE_BUILD)/orfs \
  PROJECT_ROOT=$(PROJECT_ROOT) TOP_BUILD=$(TOP_BUILD) TOP_LATE=1 \
  TOP_PART_LEF=$(TOP_PART_ROUTED_VIEWS)/ecr_partition.lef \
  TOP_PART_SLOW_LIB=$(TOP_PART_ROUTED_VIEWS)/ecr_partition_SS.lib \
  TOP_PART_FAST_LIB=$(TOP_PART_ROUTED_VIEWS)/ecr_partition_FF.lib \
  TOP_PART_GDS=$(TOP_PART_GDS_FILE) \
  OPENROAD_EXE=$(PNR_EXE) EXTRACT_EXE=$(EXTRACT_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)" \
  -o $(TOP_LATE_RESULTS)/1_2_yosys.v -o $(TOP_LATE_RESULTS)/1_2_yosys.sdc \
  -o $(TOP_LATE_RESULTS)/3_place.odb -o $(TOP_LATE_RESULTS)/3_place.sdc

# Start a folder of its own from the placed top, and clear its later stages
ifeq ($(TOP_LATE_BUILD),$(TOP_BUILD))
TOP_LATE_PLACED := top-place
else
TOP_LATE_PLACED := $(TOP_LATE_RESULTS)/3_place.odb
$(TOP_LATE_PLACED): $(TOP_PLACED)
	@mkdir -p $(TOP_LATE_RESULTS) $(TOP_LATE_LOGS)
	rm -f $(TOP_LATE_RESULTS)/[456]_* $(TOP_LATE_LOGS)/[456]_*
	cp -p $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_* $(TOP_LATE_RESULTS)/
	cp -p $(TOP_BUILD)/orfs/logs/asap7/ecr_router/base/* $(TOP_LATE_LOGS)/
endif

# Views and GDS of a partition routed elsewhere can't be made here; those of
# this project's own partition build come from its rules. The typical view
# is made too, since sign-off and the hand-off read it.
ifneq ($(TOP_PART_ROUTED),$(PART_BUILD))
$(foreach corner,SS TT FF,$(TOP_PART_ROUTED_VIEWS)/ecr_partition_$(corner).lib) $(TOP_PART_GDS_FILE):
	@echo "no routed partition views at $(TOP_PART_ROUTED): run make partition-final partition-routed-views"; exit 1
endif

.PHONY: top-cts top-grt top-route top-final
# The later stages take the placed database as old (-o), so a new placement
# clears them by its checksum.
top-cts: $(TOP_LATE_PLACED) $(foreach corner,SS TT FF,$(TOP_PART_ROUTED_VIEWS)/ecr_partition_$(corner).lib)
	@echo "top-cts: clock tree and its repair"
	@cd $(TOP_LATE_RESULTS) && if ! md5sum -c --status 3_place.md5 2>/dev/null; then \
	  echo "top-cts: new placement, clearing the later stages"; rm -f [456]_*; fi
	$(TOP_LATE_ORFS) cts
	cd $(TOP_LATE_RESULTS) && md5sum 3_place.odb > 3_place.md5
	@grep 'cts_repair: SRAM groups ahead\|cts_repair: hold' $(TOP_LATE_LOGS)/4_1_cts.log

top-grt: top-cts
	@echo "top-grt: global routing and its repair"
	$(TOP_LATE_ORFS) 5_1_grt
	@grep 'GRT-9011\|overflow' $(TOP_LATE_LOGS)/5_1_grt.log | tail -3

top-route: top-cts
	@echo "top-route: global and detailed routing, fill"
	$(TOP_LATE_ORFS) route
	@grep 'GRT-9011\|DRT-0199' $(TOP_LATE_LOGS)/5_*.log | tail -2

top-final: top-route $(TOP_PART_GDS_FILE)
	@echo "top-final: GDS and routed DEF"
	$(TOP_LATE_ORFS) finish
	@ls -l $(TOP_LATE_RESULTS)/6_final.gds $(TOP_LATE_RESULTS)/6_final.def

# Slack by mode, clock tree, SRAM leads, hold cells by cause and utilization
# of the routed top, one corner and mode a session. TOP_REPORT_DB and
# TOP_REPORT_WIRES (routed, global or placement) point it at an earlier stage.
TOP_CORNER_LIBS = \
  $(foreach vt,$(TOP_VT), \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(TOP_SRAMS:%=$(TOP_KIT)/lib/NLDM/%.lib) \
  $(TOP_PART_ROUTED_VIEWS)/ecr_partition_$(1).lib

TOP_REPORT_DB      ?= $(TOP_ROUTED)
TOP_REPORT_WIRES   ?= routed
TOP_ROUTE_REPORTS  ?= $(TOP_LATE_BUILD)/reports/$(TOP_REPORT_WIRES)
TOP_REPORT_SPEF    := $(TOP_ROUTE_REPORTS)/$(notdir $(basename $(TOP_REPORT_DB))).spef

# Routed wires are extracted once from the database's DEF, as sign-off
# extracts them
TOP_ROUTED_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_SRAMS:%=$(TOP_KIT)/lef/%.lef) $(TOP_PART_ROUTED_VIEWS)/ecr_partition.lef

.PHONY: top-route-report
top-route-report: $(TOP_REPORT_DB)
	@mkdir -p $(TOP_ROUTE_REPORTS)
ifeq ($(TOP_REPORT_WIRES),routed)
	ODB_IN=$(TOP_REPORT_DB) DEF_OUT=$(basename $(TOP_REPORT_SPEF)).def \
	  $(PNR_RUN) $(TOP_DIR)/write_def.tcl > $(TOP_ROUTE_REPORTS)/write_def.log 2>&1 \
	  || (tail -20 $(TOP_ROUTE_REPORTS)/write_def.log; exit 1)
	EXTRACT_LEFS="$(TOP_ROUTED_LEFS)" EXTRACT_KIT=$(TOP_KIT) EXTRACT_DEF=$(basename $(TOP_REPORT_SPEF)).def \
	  EXTRACT_SPEF=$(TOP_REPORT_SPEF) $(EXTRACT_RUN) $(PROJECT_ROOT)/flow/common/extract.tcl \
	  > $(TOP_ROUTE_REPORTS)/extract.log 2>&1 || (tail -20 $(TOP_ROUTE_REPORTS)/extract.log; exit 1)
	rm -f $(basename $(TOP_REPORT_SPEF)).def
endif
	@$(foreach corner,SS FF,$(foreach mode,func capture shift, \
	  echo "top-route-report: $(mode) at $(corner)"; \
	  REPORT_CORNER=$(corner) REPORT_MODE=$(mode) REPORT_LIBS="$(call TOP_CORNER_LIBS,$(corner))" \
	  REPORT_DB=$(TOP_REPORT_DB) REPORT_SDC=$(PROJECT_ROOT)/constraints/ecr_router/$(mode).sdc \
	  REPORT_WIRES=$(TOP_REPORT_WIRES) REPORT_SPEF=$(TOP_REPORT_SPEF) REPORT_DIR=$(TOP_ROUTE_REPORTS) \
	  $(PNR_RUN) $(TOP_DIR)/route_report.tcl > $(TOP_ROUTE_REPORTS)/$(mode)_$(corner).log 2>&1 \
	  || (tail -20 $(TOP_ROUTE_REPORTS)/$(mode)_$(corner).log; exit 1);))
	@grep -h 'route_report:.*\(wns\|latency_mean\|port_skew\|sram_lead\|arrival\|hold_area_pct\)' $(TOP_ROUTE_REPORTS)/*.log
