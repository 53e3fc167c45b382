# Hand-off views of the routed block

HANDOFF_DIR        ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK        = $(HANDOFF_DIR).partial
HANDOFF_SCRIPTS    := $(PROJECT_ROOT)/scripts/handoff
HANDOFF_TIMEOUT    ?= 900
HANDOFF_TOML       ?= $(PROJECT_ROOT)/signoff/ecr_router.toml
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift capture
HANDOFF_PARTITIONS := 4

# Routed inputs of both levels. The listings lie where the layout settings
# put SCAN_LISTING.
HANDOFF_PART_FINAL   := $(PART_RESULTS)/6_final
HANDOFF_TOP_FINAL    := $(ECO_RESULTS)/6_final
HANDOFF_PART_LEF     := $(PART_ROUTED_VIEWS)/ecr_partition.lef
HANDOFF_PART_LIBS    := $(HANDOFF_CORNERS:%=$(PART_ROUTED_VIEWS)/ecr_partition_%.lib)
HANDOFF_PART_LISTING := $(PART_BUILD)/scan_chains.txt
HANDOFF_TOP_LISTING  := $(TOP_BUILD)/scan_chains.txt
HANDOFF_SDCS := $(foreach level,ecr_partition ecr_router,$(HANDOFF_MODES:%=$(PROJECT_ROOT)/constraints/$(level)/%.sdc))
HANDOFF_INPUTS := $(addprefix $(HANDOFF_PART_FINAL).,odb def v gds) $(HANDOFF_PART_LISTING) \
  $(HANDOFF_PART_LEF) $(HANDOFF_PART_LIBS) $(addprefix $(HANDOFF_TOP_FINAL).,odb def v gds) $(HANDOFF_TOP_LISTING) $(HANDOFF_SDCS)

# Pin edges from the interface specification
HANDOFF_PART_EDGES := --rule 'act_in*=W' --rule 'act_out*=E'
HANDOFF_TOP_EDGES  := $(HANDOFF_PART_EDGES) --rule '*=S'

HANDOFF_RELATIVE = $(patsubst $(PROJECT_ROOT)/%,%,$(1))

# Stop on any missing input, with the step that makes it
# $(1) files, $(2) what to do
define handoff_require
@missing=0; for file in $(1); do \
  if [ ! -s $$file ]; then echo "handoff: FAIL no $$file, $(2)"; missing=1; fi; \
done; exit $$missing
endef

# Parasitics of one level, one extraction of its routed DEF written for every
# corner, as sign-off extracts it
# $(1) level, $(2) routed DEF, $(3) LEF files
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(1)/$(1)_%.spef)
define handoff_extract
@echo "handoff: extracting $(1) from $(call HANDOFF_RELATIVE,$(2))"
@EXTRACT_LEFS="$(3)" EXTRACT_KIT=$(FLOW_HOME)/platforms/asap7 EXTRACT_DEF=$(2) \
  EXTRACT_SPEF=$(firstword $(call HANDOFF_SPEFS,$(1))) \
  timeout $(HANDOFF_TIMEOUT) $(EXTRACT_RUN) $(PROJECT_ROOT)/flow/common/extract.tcl > $(HANDOFF_WORK)/logs/$(1)_parasitics.log 2>&1 \
  || (tail -20 $(HANDOFF_WORK)/logs/$(1)_parasitics.log; echo "handoff: FAIL extraction of $(1)"; exit 1)
@grep '^extract:' $(HANDOFF_WORK)/logs/$(1)_parasitics.log
@for spef in $(wordlist 2,9,$(call HANDOFF_SPEFS,$(1))); do \
  cp $(firstword $(call HANDOFF_SPEFS,$(1))) $$spef; \
  echo "handoff: wrote $$spef, a copy of $(notdir $(firstword $(call HANDOFF_SPEFS,$(1))))"; \
done
@for spef in $(call HANDOFF_SPEFS,$(1)); do \
  nets=$$(grep -c '^\*D_NET' $$spef); \
  [ "$${nets:-0}" -gt 0 ] || { echo "handoff: FAIL no nets in $$spef"; exit 1; }; \
  echo "handoff: $$(basename $$spef) holds $$nets nets"; \
done
endef

# Each file of the hand-off and where it came from
# $(1) level, $(2) its routed results without suffix, $(3) its listings
define handoff_level_files
$(foreach mode,$(HANDOFF_MODES),--file $(1)/constraints/$(mode).sdc "constraints/$(1)/$(mode).sdc") \
--file $(1)/$(1).v "$(call HANDOFF_RELATIVE,$(2).v)" \
--file $(1)/scan_chains.csv "scan_chains.py, from $(1).v and $(call HANDOFF_RELATIVE,$(3))" \
--file $(1)/scan_order.txt "scan_chains.py, from $(1).v and $(call HANDOFF_RELATIVE,$(3))" \
$(foreach corner,$(HANDOFF_CORNERS),--file $(1)/$(1)_$(corner).spef "extract.tcl, from $(call HANDOFF_RELATIVE,$(2).def)") \
--file $(1)/$(1)_pins.csv "pin_order.py, from $(call HANDOFF_RELATIVE,$(2).def)"
endef

HANDOFF_MANIFEST = \
  --file ecr_partition/ecr_partition.lef "$(call HANDOFF_RELATIVE,$(HANDOFF_PART_LEF))" \
  $(foreach corner,$(HANDOFF_CORNERS),--file ecr_partition/ecr_partition_$(corner).lib \
    "$(call HANDOFF_RELATIVE,$(PART_ROUTED_VIEWS)/ecr_partition_$(corner).lib)") \
  $(call handoff_level_files,ecr_partition,$(HANDOFF_PART_FINAL),$(HANDOFF_PART_LISTING)) \
  --file ecr_router/ecr_router.gds "$(call HANDOFF_RELATIVE,$(HANDOFF_TOP_FINAL).gds)" \
  $(call handoff_level_files,ecr_router,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP_LISTING) $(HANDOFF_PART_LISTING))

HANDOFF_NOTES = \
  --note "The SPEF files of a level are one extraction with the kit's only rule set (rcx_patterns.rules), so SS, TT and FF share the wire model." \
  --note "The partition's timing models were written from constraints/ecr_partition/views.sdc, which holds core_clk and shift_clk, so each serves func, shift and capture." \
  --note "The SRAMs have a typical view only, so every SRAM timing arc at SS and FF and the SRAMs' power are estimates." \
  --note "The SRAMs have no layout in the kit, so the GDS places the fakeram cells without a structure." \
  --note "Every constraint file sources the sign-off command's /opt/signoff/sdc.tcl." \
  --note "The partition's chains are listed once and serve block chains 8n to 8n+7 in u_part<n>, on phase n."

# Every input must exist and be current, and nothing is rebuilt from here.
# The partition's views are judged by their own make rule, in question mode.
.PHONY: handoff
handoff:
	@echo "handoff: checking that every routed input exists and is current"
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call handoff_require,$(addprefix $(HANDOFF_PART_FINAL).,odb def v gds) $(HANDOFF_PART_LISTING),run make partition-final)
	$(call handoff_require,$(HANDOFF_PART_LEF) $(HANDOFF_PART_LIBS),run make partition-routed-views)
	$(call handoff_require,$(addprefix $(HANDOFF_TOP_FINAL).,odb def v gds) $(HANDOFF_TOP_LISTING),run make top-final)
	$(call handoff_require,$(HANDOFF_SDCS),which the checkout must hold)
	@if [ "$(TOP_PART_ROUTED)" != "$(PART_BUILD)" ]; then \
	  echo "handoff: FAIL the top was laid out with the partition of $(TOP_PART_ROUTED), not $(PART_BUILD)"; exit 1; fi
	@$(MAKE) --no-print-directory -C $(PROJECT_ROOT) -q partition-routed-views \
	  || { echo "handoff: FAIL the partition's routed views are older than their database or script: run make partition-routed-views"; exit 1; }
	@for view in $(HANDOFF_PART_LEF) $(PART_ROUTED_VIEWS)/ecr_partition_SS.lib $(PART_ROUTED_VIEWS)/ecr_partition_FF.lib; do \
	  if [ $$view -nt $(HANDOFF_TOP_FINAL).odb ]; then \
	    echo "handoff: FAIL $$view is newer than the routed top: run make top-final"; exit 1; fi; \
	done
	@if [ $(HANDOFF_PART_FINAL).gds -nt $(HANDOFF_TOP_FINAL).gds ]; then \
	  echo "handoff: FAIL the partition's GDS is newer than the top's merged GDS: run make top-final"; exit 1; fi
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/ecr_partition/constraints $(HANDOFF_WORK)/ecr_router/constraints
	@touch $(HANDOFF_WORK)/logs/started

	@echo "handoff: partition abstract and timing models"
	cp $(HANDOFF_PART_LEF) $(HANDOFF_PART_LIBS) $(HANDOFF_WORK)/ecr_partition/
	python3 $(HANDOFF_SCRIPTS)/view_check.py --toml $(HANDOFF_TOML) --root $(PROJECT_ROOT) \
	  --macro ecr_partition --lef $(HANDOFF_WORK)/ecr_partition/ecr_partition.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_WORK)/ecr_partition/ecr_partition_$(corner).lib) \
	  --def $(HANDOFF_PART_FINAL).def

	@echo "handoff: merged GDS of the block"
	cp $(HANDOFF_TOP_FINAL).gds $(HANDOFF_WORK)/ecr_router/ecr_router.gds
	python3 $(HANDOFF_SCRIPTS)/gds_cells.py $(HANDOFF_WORK)/ecr_router/ecr_router.gds --top ecr_router \
	  --cell ecr_partition --placements $(HANDOFF_PARTITIONS) --no-layout 'fakeram*' \
	  --fill 'FILLER*' --fill 'DECAP*' --fill 'TAPCELL*'

	@echo "handoff: final netlists and their scan chains"
	cp $(HANDOFF_PART_FINAL).v $(HANDOFF_WORK)/ecr_partition/ecr_partition.v
	cp $(HANDOFF_TOP_FINAL).v $(HANDOFF_WORK)/ecr_router/ecr_router.v
	python3 $(HANDOFF_SCRIPTS)/scan_chains.py --level partition --netlist $(HANDOFF_WORK)/ecr_partition/ecr_partition.v \
	  --listing $(HANDOFF_PART_LISTING) \
	  --table $(HANDOFF_WORK)/ecr_partition/scan_chains.csv --order $(HANDOFF_WORK)/ecr_partition/scan_order.txt
	python3 $(HANDOFF_SCRIPTS)/scan_chains.py --level top --netlist $(HANDOFF_WORK)/ecr_router/ecr_router.v \
	  --listing $(HANDOFF_TOP_LISTING) --partition-listing $(HANDOFF_PART_LISTING) \
	  --table $(HANDOFF_WORK)/ecr_router/scan_chains.csv --order $(HANDOFF_WORK)/ecr_router/scan_order.txt

	@echo "handoff: parasitics, one session a level"
	$(call handoff_extract,ecr_partition,$(HANDOFF_PART_FINAL).def,$(PART_LEFS))
	$(call handoff_extract,ecr_router,$(HANDOFF_TOP_FINAL).def,$(TOP_ROUTED_LEFS))

	@echo "handoff: constraints of $(HANDOFF_MODES)"
	cp $(HANDOFF_MODES:%=$(PROJECT_ROOT)/constraints/ecr_partition/%.sdc) $(HANDOFF_WORK)/ecr_partition/constraints/
	cp $(HANDOFF_MODES:%=$(PROJECT_ROOT)/constraints/ecr_router/%.sdc) $(HANDOFF_WORK)/ecr_router/constraints/
	@for sourced in $$(sed -n 's/^ *source  *\([^ ]*\).*/\1/p' $(HANDOFF_SDCS) | sort -u); do \
	  if [ ! -f $$sourced ]; then echo "handoff: FAIL the constraints source $$sourced, which does not exist"; exit 1; fi; \
	  echo "handoff: the constraints source $$sourced"; \
	done

	@echo "handoff: pin order from the routed DEFs"
	python3 $(HANDOFF_SCRIPTS)/pin_order.py $(HANDOFF_PART_FINAL).def $(HANDOFF_WORK)/ecr_partition/ecr_partition_pins.csv \
	  $(HANDOFF_PART_EDGES)
	python3 $(HANDOFF_SCRIPTS)/pin_order.py $(HANDOFF_TOP_FINAL).def $(HANDOFF_WORK)/ecr_router/ecr_router_pins.csv \
	  $(HANDOFF_TOP_EDGES)

	@echo "handoff: checking that no input changed during the run"
	@for file in $(HANDOFF_INPUTS); do \
	  if [ $$file -nt $(HANDOFF_WORK)/logs/started ]; then echo "handoff: FAIL $$file changed during the run"; exit 1; fi; \
	done

	@echo "handoff: manifest"
	python3 $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_WORK) $(HANDOFF_MANIFEST) $(HANDOFF_NOTES)
	mv $(HANDOFF_WORK) $(HANDOFF_DIR)
	@echo "handoff: done, views in $(call HANDOFF_RELATIVE,$(HANDOFF_DIR)), listed in MANIFEST.txt"

# Spoiled inputs, each of which must fail its check for its own reason
HANDOFF_BAD := $(PROJECT_ROOT)/build/handoff_bad

.PHONY: handoff-bad
handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@set -e; \
	expect_failure() { \
	  name=$$1; reason=$$2; shift 2; \
	  echo "handoff-bad: case $$name, expecting '$$reason'"; \
	  if "$$@" > $(HANDOFF_BAD)/$$name.log 2>&1; then \
	    echo "handoff-bad: $$name passed, but must fail"; exit 1; \
	  elif grep -q -F -- "$$reason" $(HANDOFF_BAD)/$$name.log; then \
	    grep -F -- "$$reason" $(HANDOFF_BAD)/$$name.log | head -1 | sed 's/^/    /'; \
	  else \
	    echo "handoff-bad: $$name failed for another reason:"; tail -3 $(HANDOFF_BAD)/$$name.log; exit 1; \
	  fi; \
	}; \
	cp $(HANDOFF_PART_LEF) $(HANDOFF_BAD)/ecr_partition.lef; \
	sed -i '0,/^ *RECT /s/^\( *\)RECT .*/\1RECT  0 0 0.07 0.032 ;/' $(HANDOFF_BAD)/ecr_partition.lef; \
	expect_failure lef "md5 of the handed-over LEF view" \
	  python3 $(HANDOFF_SCRIPTS)/view_check.py --toml $(HANDOFF_TOML) --root $(PROJECT_ROOT) \
	  --macro ecr_partition --lef $(HANDOFF_BAD)/ecr_partition.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(PART_ROUTED_VIEWS)/ecr_partition_$(corner).lib) \
	  --def $(HANDOFF_PART_FINAL).def; \
	sed '10s/^  .*/  u_not_in_the_netlist_reg/' $(HANDOFF_TOP_LISTING) > $(HANDOFF_BAD)/unknown_cell.txt; \
	expect_failure unknown_cell "u_not_in_the_netlist_reg is not in the netlist" \
	  python3 $(HANDOFF_SCRIPTS)/scan_chains.py --level top --netlist $(HANDOFF_TOP_FINAL).v \
	  --listing $(HANDOFF_BAD)/unknown_cell.txt --partition-listing $(HANDOFF_PART_LISTING) \
	  --table $(HANDOFF_BAD)/table.csv --order $(HANDOFF_BAD)/order.txt; \
	awk 'NR == 10 { held = $$0; next } { print } NR == 11 { print held }' $(HANDOFF_TOP_LISTING) > $(HANDOFF_BAD)/swapped.txt; \
	expect_failure swapped "takes its scan input from" \
	  python3 $(HANDOFF_SCRIPTS)/scan_chains.py --level top --netlist $(HANDOFF_TOP_FINAL).v \
	  --listing $(HANDOFF_BAD)/swapped.txt --partition-listing $(HANDOFF_PART_LISTING) \
	  --table $(HANDOFF_BAD)/table.csv --order $(HANDOFF_BAD)/order.txt; \
	awk 'NR == 2 { $$NF = $$NF + 1 } { print }' $(HANDOFF_TOP_LISTING) > $(HANDOFF_BAD)/polarity.txt; \
	expect_failure polarity "so scan_out has the other polarity" \
	  python3 $(HANDOFF_SCRIPTS)/scan_chains.py --level top --netlist $(HANDOFF_TOP_FINAL).v \
	  --listing $(HANDOFF_BAD)/polarity.txt --partition-listing $(HANDOFF_PART_LISTING) \
	  --table $(HANDOFF_BAD)/table.csv --order $(HANDOFF_BAD)/order.txt; \
	LC_ALL=C sed 's/ecr_partition/ecr_partitioX/g' $(HANDOFF_TOP_FINAL).gds > $(HANDOFF_BAD)/renamed.gds; \
	expect_failure gds "no cell ecr_partition in the GDS" \
	  python3 $(HANDOFF_SCRIPTS)/gds_cells.py $(HANDOFF_BAD)/renamed.gds --top ecr_router \
	  --cell ecr_partition --placements $(HANDOFF_PARTITIONS) --no-layout 'fakeram*'; \
	rm $(HANDOFF_BAD)/renamed.gds; \
	sed -n '1,/^END PINS/p' $(HANDOFF_TOP_FINAL).def > $(HANDOFF_BAD)/inner_pin.def; \
	sed -i '/- act_in\[0\] /,/FIXED/s/FIXED ( [0-9]* /FIXED ( 5035 /' $(HANDOFF_BAD)/inner_pin.def; \
	expect_failure pin "signal pin act_in[0] touches 0 die edges" \
	  python3 $(HANDOFF_SCRIPTS)/pin_order.py $(HANDOFF_BAD)/inner_pin.def $(HANDOFF_BAD)/pins.csv $(HANDOFF_TOP_EDGES); \
	echo "handoff-bad: every spoiled input failed"
