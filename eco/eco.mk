# Metal-only fix of release 1.2

# Release 1.1's RTL, scripts and layouts stay as they are, so the rules above
# rebuild its databases. The fix changes a copy of the sources by the patches
# in eco/, and a script changes the metal of the routed top.
ECO_DIR     := $(PROJECT_ROOT)/eco
ECO_BUILD   := $(PROJECT_ROOT)/build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bist.patch $(wildcard $(ECO_DIR)/tb.patch)
ECO_COPIED  := rtl model tb tests design.json

# Copy the sources and apply the fix
.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(ECO_PATCHES) $(ECO_DIR)/design.py $(PROJECT_ROOT)/design.json \
    $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/model/*.sv $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tests/*/*)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$(basename $$patch)"; \
	  patch -p1 -s -N -d $(ECO_SRC) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@python3 $(ECO_DIR)/design.py --copy build/eco/src --in $(ECO_SRC)/design.json --out $@
	@echo "eco-sources: patched sources in $(ECO_SRC), design description $@"

# Unit benches and the testbench of the patched copy
.PHONY: eco-unit eco-bench
eco-unit: eco-sources
	SIM_RUN="$(SIM_RUN)" sh $(ECO_SRC)/tests/unit/run.sh

eco-bench: eco-sources
	sh $(ECO_SRC)/tests/bench/run.sh

# Release 1.1's routed databases, by the checksums of their DEFs and ODBs
# The rules above rebuild them from the frozen sources. A rebuilt start that
# differs is not release 1.1's, so the fix stops there. Sign-off's frozen
# check reads each level's start as a DEF written from its database.
ECO_START_SUMS  := $(ECO_DIR)/start.md5
ECO_START_TOP   := $(TOP_LATE_RESULTS)/6_final
ECO_START_PART  := $(PART_RESULTS)/6_final
ECO_START_COPY  := $(ECO_BUILD)/start
ECO_START_CHECK  = python3 $(ECO_DIR)/start_check.py --sums $(ECO_START_SUMS)
ECO_START_FILES  = $(foreach type,def odb,ecr_router.$(type)=$(ECO_START_TOP).$(type) ecr_partition.$(type)=$(ECO_START_PART).$(type))

.PHONY: eco-start eco-start-bad
eco-start: $(ECO_START_COPY)/ecr_router.def

$(ECO_START_COPY)/ecr_router.def: $(addprefix $(ECO_START_TOP).,def odb) $(addprefix $(ECO_START_PART).,def odb) \
    $(ECO_START_SUMS) $(ECO_DIR)/start_check.py
	@mkdir -p $(ECO_START_COPY)
	@$(ECO_START_CHECK) $(ECO_START_FILES)
	ODB_IN=$(ECO_START_PART).odb DEF_OUT=$(ECO_START_COPY)/ecr_partition.def \
	  $(PNR_RUN) $(TOP_DIR)/write_def.tcl > $(ECO_START_COPY)/write_def.log 2>&1
	ODB_IN=$(ECO_START_TOP).odb DEF_OUT=$@ \
	  $(PNR_RUN) $(TOP_DIR)/write_def.tcl >> $(ECO_START_COPY)/write_def.log 2>&1

# A changed byte in the top's DEF, and a missing database, must stop the fix
eco-start-bad:
	@rm -rf $(ECO_BUILD)/start_bad && mkdir -p $(ECO_BUILD)/start_bad
	@sed '0,/ PLACED ( /s// PLACED ( 1/' $(ECO_START_TOP).def > $(ECO_BUILD)/start_bad/ecr_router.def
	@if $(ECO_START_CHECK) $(subst $(ECO_START_TOP).def,$(ECO_BUILD)/start_bad/ecr_router.def,$(ECO_START_FILES)) \
	    > $(ECO_BUILD)/start_bad/check.log 2>&1; then \
	  echo "eco-start-bad: a moved cell passed, but must fail"; exit 1; \
	elif grep -q "ecr_router.def: .* is not release 1.1's" $(ECO_BUILD)/start_bad/check.log; then \
	  echo "eco-start-bad: a moved cell failed as it must:"; grep 'not release\|FAIL' $(ECO_BUILD)/start_bad/check.log | sed 's/^/    /'; \
	else \
	  echo "eco-start-bad: failed for another reason:"; cat $(ECO_BUILD)/start_bad/check.log; exit 1; \
	fi
	@if $(ECO_START_CHECK) $(subst $(ECO_START_PART).odb,$(ECO_BUILD)/start_bad/absent.odb,$(ECO_START_FILES)) \
	    > $(ECO_BUILD)/start_bad/absent.log 2>&1; then \
	  echo "eco-start-bad: a missing database passed, but must fail"; exit 1; \
	else \
	  echo "eco-start-bad: a missing database failed as it must:"; grep 'no file\|FAIL' $(ECO_BUILD)/start_bad/absent.log | sed 's/^/    /'; \
	fi

# Synthesis of the patched RTL
# The same script and settings as the start's, so that sign-off's
# equivalence check compares the patched layout with the new function.
ECO_SYNTH       := $(ECO_BUILD)/synth
ECO_NETLIST     := $(ECO_SYNTH)/ecr_router.v
ECO_TOP_RTL      = $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_BUILD)/design.json $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_PART_LEF) $(call TOP_PART_LIB,SS)
	@mkdir -p $(ECO_SYNTH)
	@echo "eco-synth: $(words $(ECO_TOP_RTL)) patched RTL files"
	SYNTH_TOP=ecr_router SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO_SYNTH)/reports \
	SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_SDC=$(TOP_SDC) SYNTH_STAGES=$(ECO_SYNTH)/stages \
	NUM_CORES=$(NUM_CORES) $(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -30 $(ECO_SYNTH)/synth.log; exit 1)
	@$(call NETLIST_SUMMARY,$@,$(ECO_SYNTH)/summary.txt,$(call TOP_PART_LIB,SS),eco-synth)

# Free spares of the start
ECO_START_SPARES := $(ECO_BUILD)/start_spare_cells.csv

$(ECO_START_SPARES): $(ECO_START_COPY)/ecr_router.def $(PROJECT_ROOT)/flow/common/spare_list.tcl
	@$(call SPARE_LIST,$(ECO_START_TOP).odb,$@,$(ECO_BUILD)/start_spare_list.log) \
	  || (grep -h 'spare_list\|Error' $(ECO_BUILD)/start_spare_list.log; exit 1)
	@grep -h '^spare_list:' $(ECO_BUILD)/start_spare_list.log

# The patch on the routed start
# It places each gate of the fix on a spare, changes the connections and
# routes the changed nets again, at a fixed thread count.
ECO_THREADS  := 4
ECO_RESULTS  := $(TOP_LATE_BUILD)/orfs/results/asap7/ecr_router/eco
ECO_REPORTS  := $(TOP_LATE_BUILD)/orfs/reports/asap7/ecr_router/eco
ECO_LOGS     := $(TOP_LATE_BUILD)/orfs/logs/asap7/ecr_router/eco
ECO_ROUTED   := $(ECO_RESULTS)/6_final.odb
ECO_DRC      := $(ECO_REPORTS)/eco_patch_drc.rpt

.PHONY: eco-patch eco-final
eco-patch: $(ECO_ROUTED)

$(ECO_ROUTED): $(ECO_START_COPY)/ecr_router.def $(ECO_START_SPARES) $(ECO_DIR)/patch.tcl $(ECO_DIR)/changes.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@rm -f $(ECO_RESULTS)/6_*
	@echo "eco-patch: patching $(ECO_START_TOP).odb at $(ECO_THREADS) threads"
	ECO_START=$(ECO_START_TOP).odb ECO_CHANGES=$(ECO_DIR)/changes.tcl ECO_SPARES=$(ECO_START_SPARES) \
	ECO_RECORD=$(ECO_BUILD)/spares_used.csv ECO_CONNECTIONS=$(ECO_BUILD)/connections.csv \
	ECO_DRC=$(ECO_DRC) ECO_OUT_DIR=$(ECO_RESULTS) PLATFORM_DIR=$(TOP_KIT) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(PNR_EXE) -no_init -threads $(ECO_THREADS) -exit $(ECO_DIR)/patch.tcl > $(ECO_LOGS)/eco_patch.log 2>&1 \
	  || (tail -30 $(ECO_LOGS)/eco_patch.log; exit 1)
	@grep -h '^eco_patch:' $(ECO_LOGS)/eco_patch.log | cut -c1-300

# GDS of the patched top, merged with the partition's as the start's was
eco-final: $(ECO_ROUTED) $(TOP_PART_GDS_FILE)
	cp $(TOP_LATE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(TOP_LATE_ORFS) FLOW_VARIANT=eco do-gds > $(ECO_LOGS)/eco_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_gds.log; exit 1)
	@ls -l $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def

# Memory test and shift simulation on the final netlists
# The memory test reads STATUS, so it runs the patched copy of the tests.
ECO_FINALSIM = SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" \
  PARTITION_DATABASE=$(PART_ROUTED) TOP_DATABASE=$(ECO_ROUTED) \
  PARTITION_LISTING=$(PART_BUILD)/scan_chains.txt TOP_LISTING=$(TOP_BUILD)/scan_chains.txt

.PHONY: eco-memory-test eco-memory-test-bad eco-scan-shift-final
eco-memory-test: eco-sources
	$(ECO_FINALSIM) sh $(ECO_SRC)/tests/bist/run.sh good

eco-memory-test-bad: eco-sources
	$(ECO_FINALSIM) sh $(ECO_SRC)/tests/bist/run.sh bad

eco-scan-shift-final:
	$(ECO_FINALSIM) sh tests/bist/shift_final.sh

# The spares that the fix used are exactly those that left the list
ECO_SPARE_CHECK = python3 $(ECO_DIR)/spare_check.py --start $(ECO_START_SPARES) --used $(ECO_BUILD)/spares_used.csv

.PHONY: eco-spare-check eco-spare-check-bad
eco-spare-check:
	$(ECO_SPARE_CHECK) --final $(SPARE_TOP_LIST)

eco-spare-check-bad:
	@rm -rf $(ECO_BUILD)/spare_bad && mkdir -p $(ECO_BUILD)/spare_bad
	@sed '2d' $(SPARE_TOP_LIST) > $(ECO_BUILD)/spare_bad/lost.csv
	@if $(ECO_SPARE_CHECK) --final $(ECO_BUILD)/spare_bad/lost.csv > $(ECO_BUILD)/spare_bad/lost.log 2>&1; then \
	  echo "eco-spare-check-bad: a list short of an unused spare passed, but must fail"; exit 1; \
	else echo "eco-spare-check-bad: a list short of an unused spare failed as it must:"; grep FAIL $(ECO_BUILD)/spare_bad/lost.log; fi
	@cp $(ECO_START_SPARES) $(ECO_BUILD)/spare_bad/start.csv
	@if $(ECO_SPARE_CHECK) --final $(ECO_BUILD)/spare_bad/start.csv > $(ECO_BUILD)/spare_bad/unused.log 2>&1; then \
	  echo "eco-spare-check-bad: a list that still holds the used spares passed, but must fail"; exit 1; \
	else echo "eco-spare-check-bad: a list that still holds the used spares failed as it must:"; grep FAIL $(ECO_BUILD)/spare_bad/unused.log; fi

# Masks that the fix changed, from the GDS of both releases
# Only the layers that the specification lets a top fix change may differ.
ECO_MASKS = $(PYTHON_EXE) $(ECO_DIR)/masks.py --top ecr_router --layers $(TOP_KIT)/KLayout/asap7.lyp \
  --allowed M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

.PHONY: eco-masks eco-masks-bad
eco-masks:
	$(ECO_MASKS) --before $(TOP_LATE_RESULTS)/6_final.gds --after $(ECO_RESULTS)/6_final.gds --out $(ECO_BUILD)/masks.txt

# An M1 shape added to the patched top must fail
eco-masks-bad:
	@mkdir -p $(ECO_BUILD)/masks_bad
	@$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(ECO_RESULTS)/6_final.gds'); \
	  layout.cell('ecr_router').shapes(layout.layer(19, 0)).insert(db.DBox(320.0, 20.0, 322.0, 22.0)); \
	  layout.write('$(ECO_BUILD)/masks_bad/m1.gds')"
	@if $(ECO_MASKS) --before $(TOP_LATE_RESULTS)/6_final.gds --after $(ECO_BUILD)/masks_bad/m1.gds > $(ECO_BUILD)/masks_bad/m1.log 2>&1; then \
	  echo "eco-masks-bad: an M1 change passed, but must fail"; exit 1; \
	elif grep -q 'FAIL.*M1 drawing changed' $(ECO_BUILD)/masks_bad/m1.log; then \
	  echo "eco-masks-bad: an M1 change failed as it must:"; grep 'M1\|FAIL' $(ECO_BUILD)/masks_bad/m1.log | cut -c1-200; \
	else echo "eco-masks-bad: failed for another reason:"; tail -3 $(ECO_BUILD)/masks_bad/m1.log; exit 1; fi

# Equivalence of the patched routed netlist and the patched RTL
# The equivalence checker found no relation between the registers of the
# routed top and the RTL within its budget, with the start's synthesis stages
# as hints, with the resets named, and with unset registers allowed, so
# eco-equiv is left as it stands and sign-off's equiv and rtl checks prove the
# patched top (eco-signoff-equiv). A routed netlist also holds fill, decap and
# tap cells, which carry no logic.
.PHONY: eco-signoff-equiv
eco-signoff-equiv: eco-sources
	signoff run signoff/ecr_router.toml --only equiv,rtl -j $(SIGNOFF_CORES) --out build/signoff/eco-equiv
ECO_PHYSICAL_CELLS := $(foreach vt,R L SL,TAPCELL_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
ECO_EQUIV_RTL = $(ECO_TOP_RTL) $(ECO_SRC)/rtl/ecr_partition.sv
ECO_EQUIV_RESETS := --reset core_rst_n=0 --reset ring_rst_n=0 --reset test_rst_n=0 --unset-registers chosen_after_reset

.PHONY: eco-equiv eco-equiv-inputs eco-equiv-bad eco-compare
eco-equiv-inputs: EQUIV_REMOVE_CELLS = $(ECO_PHYSICAL_CELLS)
eco-equiv-inputs: eco-sources
	@test -f $(TOP_STAGES)/hints.lec || (echo "eco-equiv: no synthesis stages in $(TOP_STAGES), run make top-synth"; exit 1)
	$(call EQUIV_PREPARE,eco,ecr_router,$(ECO_ROUTED),$(ECO_EQUIV_RTL),$(EQUIV_TOP_LIBS),--blackbox ecr_partition,$(EQUIV_TOP_CLOCKS) $(EQUIV_TOP_HINTS) $(ECO_EQUIV_RESETS))
	@cp -r $(TOP_STAGES) $(EQUIV_DIR)/eco/in/stages

eco-equiv: eco-equiv-inputs
	$(call EQUIV_SOLVE,eco,$(EQUIV_DIR)/eco,0)

eco-equiv-bad: eco-equiv-inputs
	$(call EQUIV_BAD,eco)
	$(call EQUIV_SOLVE,bad-eco,$(EQUIV_DIR)/eco_bad,1)

# The logic difference: release 1.1's routed netlist against the patched
# RTL must differ, first where STATUS bit 9 or 12 leaves the ring. The proof
# compares outputs and box pins over several cycles, so it names the output
# that shows the difference, not the register.
ECO_CHANGED_OUTPUTS := ring_dout[9] ring_dout[12]

eco-compare: EQUIV_REMOVE_CELLS = $(ECO_PHYSICAL_CELLS)
eco-compare: eco-sources
	$(call EQUIV_PREPARE,compare,ecr_router,$(ECO_START_TOP).odb,$(ECO_EQUIV_RTL),$(EQUIV_TOP_LIBS),--blackbox ecr_partition,$(EQUIV_TOP_CLOCKS) $(EQUIV_TOP_HINTS))
	@cp -r $(TOP_STAGES) $(EQUIV_DIR)/compare/in/stages
	$(call EQUIV_SOLVE,compare,$(EQUIV_DIR)/compare,1)
	python3 $(ECO_DIR)/difference.py --report $(EQUIV_DIR)/compare/out/report.json \
	  --expect $(ECO_CHANGED_OUTPUTS) --out $(ECO_BUILD)/difference.txt

# Picture of the patched area, with the wires of the fix's nets alone
ECO_IMAGE_AREA ?= 290 0 340 50
.PHONY: eco-image
eco-image: $(ECO_ROUTED)
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_ROUTED_LEFS)" DEF=$(ECO_RESULTS)/6_final.def AREA="$(ECO_IMAGE_AREA)" \
	NETS="$$(python3 -c "import csv; rows = list(csv.DictReader(open('$(ECO_BUILD)/connections.csv'))); \
	  print(' '.join(sorted({row['net'] for row in rows} | {row['from'] for row in rows if row['from']})))")" \
	IMAGE=$(ECO_BUILD)/eco_area.png $(IMAGE_EXE) -no_init -exit $(ECO_DIR)/image.tcl > $(ECO_BUILD)/image.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/image.log; exit 1)
	@echo "eco-image: $(ECO_BUILD)/eco_area.png"
