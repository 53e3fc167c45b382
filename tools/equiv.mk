# Equivalence of the placed netlists and the RTL

# The checker refuses paths through a link, and build/ is one
EQUIV_DIR     ?= $(or $(realpath $(PROJECT_ROOT)/build),$(PROJECT_ROOT)/build)/equiv
EQUIV_JOB      = python3 $(PROJECT_ROOT)/tools/equiv_job.py
EQUIV_WALL    ?= 1200
EQUIV_TIMEOUT  = $(shell echo $$(( $(EQUIV_WALL) + 120 )))
EQUIV_THREADS ?= $(NUM_CORES)
# Cells without logic that the netlist leaves out
EQUIV_REMOVE_CELLS ?= TAPCELL_ASAP7_75t_R

# Write the placed netlist without the scan outputs, the reference and the job.
# $(1) level, $(2) top, $(3) placed database, $(4) RTL, $(5) libraries,
# $(6) reference options, $(7) job options
define EQUIV_PREPARE
	@test -f $(3) || (echo "equiv-$(1): no placed database $(3)"; exit 1)
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/out
	@echo "equiv-$(1): writing the netlist of $(3)"
	@$(EQUIV_JOB) netlist --out $(EQUIV_DIR)/$(1)/write_netlist.tcl --db $(realpath $(3)) \
	  --netlist $(EQUIV_DIR)/$(1)/in/net.v --drop-port scan_out $(addprefix --remove-cell ,$(EQUIV_REMOVE_CELLS))
	@$(PNR_RUN) $(EQUIV_DIR)/$(1)/write_netlist.tcl > $(EQUIV_DIR)/$(1)/out/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/$(1)/out/netlist.log; exit 1)
	@grep '^equiv_netlist' $(EQUIV_DIR)/$(1)/out/netlist.log
	@echo "equiv-$(1): writing the reference from $(words $(4)) RTL files"
	@$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(realpath $(5))) $(6) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/$(1)/out/ref_findings.txt -o $(EQUIV_DIR)/$(1)/in/ref.v \
	  $(4) > $(EQUIV_DIR)/$(1)/out/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/$(1)/out/ref.log; exit 1)
	@$(EQUIV_JOB) job --out $(EQUIV_DIR)/$(1)/job.yaml --top $(2) $(addprefix --lib ,$(realpath $(5))) \
	  --constant test_mode=0 --constant scan_en=0 $(7) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
endef

# Run one job in its own folder. Exit 0 alone passes: 1 is a difference,
# 2 no answer within the budget, 3 to 5 a refused input.
# $(1) level, $(2) folder, $(3) the exit status that passes
define EQUIV_SOLVE
	@echo "equiv-$(1): proving in $(2), at most $(EQUIV_WALL) s"
	@cd $(2) && start=$$(date +%s); \
	  timeout $(EQUIV_TIMEOUT) $(EQUIV_RUN) job.yaml > out/run.txt 2>&1; status=$$?; \
	  echo "equiv-$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -h 'Verdict:' out/run.txt | sed 's/.*Verdict: /equiv-$(1): /' | cut -c1-600; \
	  if [ $$status -eq 124 ]; then echo "equiv-$(1): stopped after $(EQUIV_TIMEOUT) s"; fi; \
	  if [ $$status -ne $(3) ]; then echo "equiv-$(1): FAIL, exit $$status where $(3) passes"; exit 1; fi; \
	  if [ $(3) -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' out/run.txt; then \
	    echo "equiv-$(1): FAIL, exit 0 without a verdict of equivalence"; exit 1; fi; \
	  if [ $(3) -eq 0 ] && ! $(EQUIV_JOB) summary --report out/report.json --label equiv-$(1) --require-compared; then \
	    echo "equiv-$(1): FAIL, the report does not show every point compared"; exit 1; fi; \
	  echo "equiv-$(1): PASS"
endef

# Write a copy of the netlist with one gate changed, which the check must reject.
# Gates that read test_mode or scan_en are passed over, because the job holds
# both at 0 and such a change would never show.
# $(1) level
define EQUIV_BAD
	@rm -rf $(EQUIV_DIR)/$(1)_bad
	@mkdir -p $(EQUIV_DIR)/$(1)_bad/in $(EQUIV_DIR)/$(1)_bad/out
	@cp -r $(EQUIV_DIR)/$(1)/in/. $(EQUIV_DIR)/$(1)_bad/in/
	@cp $(EQUIV_DIR)/$(1)/job.yaml $(EQUIV_DIR)/$(1)_bad/job.yaml
	@$(EQUIV_JOB) mutate --netlist $(EQUIV_DIR)/$(1)/in/net.v --out $(EQUIV_DIR)/$(1)_bad/in/net.v \
	  --cell-from AND2x2_ASAP7_75t_R --cell-to OR2x2_ASAP7_75t_R --avoid-port test_mode --avoid-port scan_en
endef

# Partition
EQUIV_PART_CLOCKS := --clock core_clk --clock shift_clk

.PHONY: equiv-partition equiv-partition-inputs equiv-bad-partition
equiv-partition-inputs:
	$(call EQUIV_PREPARE,partition,ecr_partition,$(PART_PLACED),$(PART_RTL),$(call PART_CORNER_LIBS,SS),,$(EQUIV_PART_CLOCKS))

equiv-partition: equiv-partition-inputs
	$(call EQUIV_SOLVE,partition,$(EQUIV_DIR)/partition,0)

equiv-bad-partition: equiv-partition-inputs
	$(call EQUIV_BAD,partition)
	$(call EQUIV_SOLVE,bad-partition,$(EQUIV_DIR)/partition_bad,1)

# Top, with the partitions as boxes, since each is proved at its own level.
# The job reads the partition as a cell of its slow view, the same one that
# synthesis saw, so that the stages and both designs name one box.
EQUIV_TOP_LIBS   = $(filter-out $(call TOP_PART_LIB,SS),$(TOP_SLOW_LIBS))
EQUIV_TOP_BOXES  = $(call TOP_PART_LIB,SS)
EQUIV_TOP_RTL    = $(TOP_RTL) $(PROJECT_ROOT)/rtl/ecr_partition.sv
EQUIV_TOP_CLOCKS := --clock core_clk --clock ring_clk --clock test_clk

# Guide the proof by the stages of the synthesis run behind the placed netlist
EQUIV_TOP_HINTS  = --hints in/stages --box-lib $(realpath $(EQUIV_TOP_BOXES))

.PHONY: equiv-top equiv-top-inputs equiv-bad-top
equiv-top-inputs:
	@test -f $(TOP_STAGES)/hints.lec || (echo "equiv-top: no synthesis stages in $(TOP_STAGES), run make top-synth"; exit 1)
	@test -f $(EQUIV_TOP_BOXES) || (echo "equiv-top: no partition view $(EQUIV_TOP_BOXES)"; exit 1)
	$(call EQUIV_PREPARE,top,ecr_router,$(TOP_PLACED),$(EQUIV_TOP_RTL),$(EQUIV_TOP_LIBS),--blackbox ecr_partition,$(EQUIV_TOP_CLOCKS) $(EQUIV_TOP_HINTS))
	@cp -r $(TOP_STAGES) $(EQUIV_DIR)/top/in/stages
	@cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v \
	  || echo "equiv-top: note, the placed netlist comes from another synthesis run than the stages"
	@echo "equiv-top: hints from $(TOP_STAGES), $$(ls $(EQUIV_DIR)/top/in/stages | wc -l) files"

equiv-top: equiv-top-inputs
	$(call EQUIV_SOLVE,top,$(EQUIV_DIR)/top,0)

equiv-bad-top: equiv-top-inputs
	$(call EQUIV_BAD,top)
	$(call EQUIV_SOLVE,bad-top,$(EQUIV_DIR)/top_bad,1)

# Both levels must reject a changed gate
.PHONY: equiv-bad
equiv-bad: equiv-bad-partition equiv-bad-top
