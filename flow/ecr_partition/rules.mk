# Partition build rules

PART_DIR     := $(PROJECT_ROOT)/flow/ecr_partition
PART_BUILD   := $(PROJECT_ROOT)/build/ecr_partition
PART_SYNTH   := $(PART_BUILD)/synth
PART_NETLIST := $(PART_SYNTH)/ecr_partition.v
PART_RESULTS := $(PART_BUILD)/orfs/results/asap7/ecr_partition/base
PART_PLACED  := $(PART_RESULTS)/3_place.odb
PART_DEF     := $(PART_BUILD)/ecr_partition_placed.def
PART_VIEWS   := $(PART_BUILD)/views

PART_RTL := $(addprefix $(PROJECT_ROOT)/rtl/, \
  ecr_partition.sv ecr_partition_ctrl.sv ecr_score_bank.sv ecr_bank_bist.sv \
  ecr_topk_unit.sv ecr_threshold_mark.sv ecr_best_four.sv ecr_gather_staging.sv \
  ecr_bus_stage.sv ecr_clock_gate.sv ecr_clock_mux.sv ecr_sram_256x128.sv)

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_VT  := RVT LVT SLVT

# Libraries of one corner; macros last, since the first file sets the units
PART_CORNER_LIBS = \
  $(foreach vt,$(ASAP7_VT), \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

PART_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, and the rest follow the platform's own list.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Synthesis
.PHONY: partition-synth
partition-synth: $(PART_NETLIST)

$(PART_NETLIST): $(PART_RTL) $(PROJECT_ROOT)/constraints/ecr_partition/func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(PART_SYNTH)
	@echo "partition-synth: $(words $(PART_RTL)) RTL files"
	SYNTH_TOP=ecr_partition SYNTH_OUT=$@ SYNTH_REPORTS=$(PART_SYNTH)/reports \
	SYNTH_FILES="$(PART_RTL)" SYNTH_LIBS="$(call PART_CORNER_LIBS,SS)" SYNTH_LEFS="$(PART_LEFS)" \
	SYNTH_DONT_USE="$(PART_DONT_USE)" SYNTH_SDC=$(PROJECT_ROOT)/constraints/ecr_partition/func.sdc \
	NUM_CORES=$(NUM_CORES) $(SYNTH_RUN) > $(PART_SYNTH)/synth.log 2>&1 \
	  || (tail -30 $(PART_SYNTH)/synth.log; exit 1)
	@$(call NETLIST_SUMMARY,$@,$(PART_SYNTH)/summary.txt,,partition-synth)

# Layout through placement, in the stock flow with the project's hooks
PART_ORFS = $(MAKE) --no-print-directory -C $(PART_BUILD) \
  -f $(FLOW_HOME)/Makefile -f $(PART_DIR)/stages.mk \
  DESIGN_CONFIG=$(PART_DIR)/config.mk WORK_HOME=$(PART_BUILD)/orfs \
  PROJECT_ROOT=$(PROJECT_ROOT) PART_BUILD=$(PART_BUILD) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(PART_RESULTS)/1_1_yosys_canonicalize.rtlil

# Hand the netlist to the flow without running its own synthesis. The flow
# then restarts from its first stage whenever the netlist or the constraints
# change.
$(PART_RESULTS)/1_2_yosys.v: $(PART_NETLIST) $(PROJECT_ROOT)/constraints/ecr_partition/func.sdc
	@mkdir -p $(PART_RESULTS)
	cp $(PART_NETLIST) $@
	cp $(PROJECT_ROOT)/constraints/ecr_partition/func.sdc $(PART_RESULTS)/1_2_yosys.sdc

.PHONY: partition-floorplan partition-place
partition-floorplan: $(PART_RESULTS)/1_2_yosys.v
	@echo "partition-floorplan: restarting from the first stage that changed"
	$(PART_ORFS) floorplan

partition-place: $(PART_RESULTS)/1_2_yosys.v
	@echo "partition-place: restarting from the first stage that changed"
	$(PART_ORFS) place
	@cat $(PART_BUILD)/reports/placed_summary.txt

# The placed partition comes from partition-place
$(PART_PLACED) $(PART_DEF):
	@echo "no placed partition yet: run make partition-place"; exit 1

# Pictures of the placed partition: the layout, and a map with the bus stage,
# the top-k units (four colours, by unit number mod 4), gather staging, mark
# and best four, and control in colour
.PHONY: partition-image
partition-image: $(PART_DEF)
	QT_QPA_PLATFORM=offscreen LEFS="$(PART_LEFS)" DEF=$(PART_DEF) IMAGE=$(PART_BUILD)/ecr_partition_placed \
	  $(IMAGE_EXE) -no_init -exit $(PROJECT_ROOT)/flow/common/save_image.tcl > $(PART_BUILD)/image.log 2>&1 \
	  || (tail -20 $(PART_BUILD)/image.log; exit 1)
	python3 $(PROJECT_ROOT)/flow/common/placement_map.py $(PART_DEF) $(PART_BUILD)/ecr_partition_map.png \
	  fakeram_256x128 'u_bus_stage' 'g_topk\[(0|4|8|12)\]' 'g_topk\[(1|5|9|13)\]' 'g_topk\[(2|6|10|14)\]' \
	  'g_topk\[(3|7|11|15)\]' 'u_gather_staging' 'u_threshold_mark|u_best_four' 'u_ctrl|u_score_bank|u_bank_bist'

# Picture of the routed partition
.PHONY: partition-routed-image
partition-routed-image: $(PART_ROUTED)
	QT_QPA_PLATFORM=offscreen LEFS="$(PART_LEFS)" DEF=$(PART_RESULTS)/6_final.def \
	IMAGE=$(PART_BUILD)/ecr_partition_routed IMAGE_RESOLUTION=0.35 \
	  $(IMAGE_EXE) -no_init -exit $(PROJECT_ROOT)/flow/common/save_image.tcl > $(PART_BUILD)/image.log 2>&1 \
	  || (tail -20 $(PART_BUILD)/image.log; exit 1)
	@echo "partition-routed-image: $(PART_BUILD)/ecr_partition_routed.png"

# Floorplan and scan check of the placed partition
PART_CHECK = LEFS="$(PART_LEFS)" EXPECT=$(PART_DIR)/expect.tcl \
  MIN_ROUTING_LAYER=$(shell awk '/^export MIN_ROUTING_LAYER/ {print $$NF}' $(PART_DIR)/config.mk) \
  MAX_ROUTING_LAYER=$(shell awk '/^export MAX_ROUTING_LAYER/ {print $$NF}' $(PART_DIR)/config.mk) \
  $(PNR_RUN) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	@test -f $(PART_DEF) || (echo "check-floorplan: no placed partition at $(PART_DEF)"; exit 1)
	DEF=$(PART_DEF) CHAINS=$(PART_BUILD)/scan_chains.txt $(PART_CHECK) 2>&1 | grep -v '^read\|^generated-by' ; exit $${PIPESTATUS[0]}

# The bad case must fail: a sparse core, a turned SRAM, one off the grid and
# overlapping another, a cell in a halo, a pin on the wrong side, a bus pair
# at two heights, no supply pins and no chains.
check-floorplan-bad:
	@echo "check-floorplan-bad: the check must fail on tests/cases/check_floorplan/bad_partition.def"
	@DEF=$(PROJECT_ROOT)/tests/cases/check_floorplan/bad_partition.def CHAINS= $(PART_CHECK) 2>&1 \
	  | grep -v '^read\|^generated-by'; status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 1 ]; then echo "check-floorplan-bad: failed as it must"; \
	  else echo "check-floorplan-bad: exit $$status, expected 1"; exit 1; fi

# Early views for the top: a LEF abstract and a timing model for each corner,
# with the arcs of both clocks
PART_VIEW_SDC := $(PROJECT_ROOT)/constraints/ecr_partition/views.sdc

.PHONY: partition-views
partition-views: $(PART_VIEWS)/ecr_partition_SS.lib $(PART_VIEWS)/ecr_partition_TT.lib $(PART_VIEWS)/ecr_partition_FF.lib

$(PART_VIEWS)/ecr_partition_SS.lib: $(PART_PLACED) $(PART_VIEW_SDC) $(PART_DIR)/views.tcl
	@mkdir -p $(PART_VIEWS)
	VIEW_CORNER=SS VIEW_LIBS="$(call PART_CORNER_LIBS,SS)" VIEW_DB=$(PART_PLACED) VIEW_SDC=$(PART_VIEW_SDC) \
	  VIEW_LIB=$@ VIEW_LEF=$(PART_VIEWS)/ecr_partition.lef $(PNR_RUN) $(PART_DIR)/views.tcl > $(PART_VIEWS)/SS.log 2>&1 \
	  || (tail -20 $(PART_VIEWS)/SS.log; exit 1)

$(PART_VIEWS)/ecr_partition_%.lib: $(PART_PLACED) $(PART_VIEW_SDC) $(PART_DIR)/views.tcl
	@mkdir -p $(PART_VIEWS)
	VIEW_CORNER=$* VIEW_LIBS="$(call PART_CORNER_LIBS,$*)" VIEW_DB=$(PART_PLACED) VIEW_SDC=$(PART_VIEW_SDC) \
	  VIEW_LIB=$@ $(PNR_RUN) $(PART_DIR)/views.tcl > $(PART_VIEWS)/$*.log 2>&1 \
	  || (tail -20 $(PART_VIEWS)/$*.log; exit 1)

# Constraints and taps of the placed partition, as sign-off reads them
.PHONY: partition-early
partition-early: $(PART_DEF)
	signoff run signoff/ecr_partition.toml --early $(PART_DEF) --out $(PART_BUILD)/signoff_early

# Hold buffers that the SRAM inputs would need at the fast corner, for a range
# of skews between the SRAM clock and its registers (an estimate at placement)
.PHONY: partition-sram-hold
partition-sram-hold: $(PART_PLACED)
	HOLD_LIBS="$(call PART_CORNER_LIBS,FF)" HOLD_DB=$(PART_PLACED) \
	  HOLD_SDC=$(PROJECT_ROOT)/constraints/ecr_partition/func.sdc CLOCK_SKEWS="-50 0 25 50 75" BUFFER_DELAY=12 \
	  $(PNR_RUN) $(PART_DIR)/sram_hold.tcl 2>&1 | grep 'sram_hold' | tee $(PART_BUILD)/reports/sram_hold.txt

# Congestion of the placed partition, before the clock tree
.PHONY: partition-congestion
partition-congestion: $(PART_PLACED)
	rm -f $(PART_BUILD)/reports/congestion.rpt
	ROUTE_DB=$(PART_PLACED) ROUTE_REPORT=$(PART_BUILD)/reports/congestion.rpt \
	  $(PNR_RUN) $(PART_DIR)/congestion.tcl > $(PART_BUILD)/reports/congestion.log 2>&1 \
	  || (tail -20 $(PART_BUILD)/reports/congestion.log; exit 1)
	@grep 'GRT-' $(PART_BUILD)/reports/congestion.log | tee $(PART_BUILD)/reports/congestion.txt

# Static drop of the placed partition at the typical corner (an estimate)
.PHONY: partition-ir
partition-ir: $(PART_PLACED)
	IR_LIBS="$(call PART_CORNER_LIBS,TT)" IR_DB=$(PART_PLACED) IR_SDC=$(PROJECT_ROOT)/constraints/ecr_partition/func.sdc \
	  IR_ACTIVITY=0.2 IR_VOLTS=0.7 IR_REPORTS=$(PART_BUILD)/reports \
	  $(PNR_RUN) $(PART_DIR)/ir_estimate.tcl > $(PART_BUILD)/reports/ir.log 2>&1 \
	  || (tail -20 $(PART_BUILD)/reports/ir.log; exit 1)
	@grep 'Total power\|Worstcase IR\|Average IR' $(PART_BUILD)/reports/ir.log | tee $(PART_BUILD)/reports/ir.txt
	@for net in VDD VSS; do python3 $(PROJECT_ROOT)/flow/common/ir_summary.py $(PART_BUILD)/reports/ir_$$net.csv 0.7 0.4; done \
	  | tee -a $(PART_BUILD)/reports/ir.txt

# Clock tree, routing and the final stage, in the stock flow after placement
# Only the later stages get both corners (PART_LATE). Each target runs
# partition-place first, so that placement is up to date and this call never
# places again with the later stages' settings.
PART_ROUTED := $(PART_RESULTS)/6_final.odb
PART_LOGS   := $(PART_BUILD)/orfs/logs/asap7/ecr_partition/base
PART_LATE_ORFS = $(PART_ORFS) -f $(PART_DIR)/route_stages.mk PART_LATE=1

.PHONY: partition-cts partition-route partition-final
partition-cts: partition-place
	@echo "partition-cts: clock tree and its repair"
	$(PART_LATE_ORFS) cts
	@grep 'cts_repair: SRAM clocks' $(PART_LOGS)/4_1_cts.log

partition-route: partition-cts
	@echo "partition-route: global and detailed routing, fill"
	$(PART_LATE_ORFS) route
	@grep 'GRT-9011\|DRT-0199' $(PART_LOGS)/5_*.log | tail -2

partition-final: partition-route
	@echo "partition-final: GDS and routed DEF"
	$(PART_LATE_ORFS) finish
	@ls -l $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.def

$(PART_ROUTED):
	@echo "no routed partition yet: run make partition-final"; exit 1

# Routed wires, extracted once from the routed DEF as sign-off extracts them
PART_ROUTED_DEF  := $(PART_RESULTS)/6_final.def
PART_ROUTED_SPEF := $(PART_BUILD)/routed_views/ecr_partition.spef

$(PART_ROUTED_SPEF): $(PART_ROUTED) $(PROJECT_ROOT)/flow/common/extract.tcl
	@mkdir -p $(dir $@)
	EXTRACT_LEFS="$(PART_LEFS)" EXTRACT_KIT=$(ASAP7_DIR) EXTRACT_DEF=$(PART_ROUTED_DEF) EXTRACT_SPEF=$@ \
	  $(EXTRACT_RUN) $(PROJECT_ROOT)/flow/common/extract.tcl > $(basename $@)_extract.log 2>&1 \
	  || (tail -20 $(basename $@)_extract.log; exit 1)

# Slack, clock tree, SRAM taps, hold cells by cause, SLVT share and
# utilization of the routed partition, one corner a session
PART_ROUTE_REPORTS := $(PART_BUILD)/reports/routed

.PHONY: partition-route-report
partition-route-report: $(PART_ROUTED) $(PART_ROUTED_SPEF)
	@mkdir -p $(PART_ROUTE_REPORTS)
	$(foreach corner,SS TT FF,REPORT_CORNER=$(corner) REPORT_LIBS="$(call PART_CORNER_LIBS,$(corner))" \
	  REPORT_DB=$(PART_ROUTED) REPORT_SDC=$(PROJECT_ROOT)/constraints/ecr_partition/func.sdc \
	  REPORT_WIRES=routed REPORT_SPEF=$(PART_ROUTED_SPEF) REPORT_DIR=$(PART_ROUTE_REPORTS) \
	  $(PNR_RUN) $(PART_DIR)/route_report.tcl > $(PART_ROUTE_REPORTS)/$(corner).log 2>&1 \
	  || (tail -20 $(PART_ROUTE_REPORTS)/$(corner).log; exit 1);)
	@grep -h 'route_report:' $(PART_ROUTE_REPORTS)/*.log

# Views of the routed partition for the top: a LEF abstract and a timing
# model for each corner
PART_ROUTED_VIEWS := $(PART_BUILD)/routed_views

.PHONY: partition-routed-views
partition-routed-views: $(foreach corner,SS TT FF,$(PART_ROUTED_VIEWS)/ecr_partition_$(corner).lib)

$(PART_ROUTED_VIEWS)/ecr_partition_%.lib: $(PART_ROUTED) $(PART_ROUTED_SPEF) $(PART_VIEW_SDC) $(PART_DIR)/routed_views.tcl
	@mkdir -p $(PART_ROUTED_VIEWS)
	VIEW_CORNER=$* VIEW_LIBS="$(call PART_CORNER_LIBS,$*)" VIEW_DB=$(PART_ROUTED) VIEW_SDC=$(PART_VIEW_SDC) \
	  VIEW_SPEF=$(PART_ROUTED_SPEF) VIEW_LIB=$@ $(if $(filter SS,$*),VIEW_LEF=$(PART_ROUTED_VIEWS)/ecr_partition.lef) \
	  $(PNR_RUN) $(PART_DIR)/routed_views.tcl > $(PART_ROUTED_VIEWS)/$*.log 2>&1 \
	  || (tail -20 $(PART_ROUTED_VIEWS)/$*.log; exit 1)

# Sign-off's timing and layout checks of the routed partition, on the files
# that signoff/ecr_partition.toml names
.PHONY: partition-signoff-layout
partition-signoff-layout: $(PART_ROUTED)
	signoff run signoff/ecr_partition.toml --only slack,clocks,electrical,placement,routing \
	  -j 4 --out $(PART_BUILD)/signoff_layout
