# Spare cell lists of the routed levels

SPARE_LIST_SCRIPT := $(PROJECT_ROOT)/flow/common/spare_list.tcl
SPARE_PART_LIST   := $(PART_BUILD)/spare_cells.csv
SPARE_TOP_LIST    := $(TOP_LATE_BUILD)/spare_cells.csv

# The top's list is of release 1.2's patched layout

# $(1) database, $(2) list, $(3) log
SPARE_LIST = SPARE_DB=$(1) SPARE_LIST=$(2) $(PNR_RUN) $(SPARE_LIST_SCRIPT) > $(3) 2>&1

.PHONY: spare-list spare-list-bad
spare-list:
	@mkdir -p $(PART_BUILD) $(TOP_LATE_BUILD)
	@$(call SPARE_LIST,$(PART_ROUTED),$(SPARE_PART_LIST),$(PART_BUILD)/spare_list.log) \
	  || (grep -h 'spare_list\|Error' $(PART_BUILD)/spare_list.log; exit 1)
	@grep -h '^spare_list:' $(PART_BUILD)/spare_list.log
	@$(call SPARE_LIST,$(ECO_ROUTED),$(SPARE_TOP_LIST),$(TOP_LATE_BUILD)/spare_list.log) \
	  || (grep -h 'spare_list\|Error' $(TOP_LATE_BUILD)/spare_list.log; exit 1)
	@grep -h '^spare_list:' $(TOP_LATE_BUILD)/spare_list.log

# The partition's database from before global placement has no spares, and
# a database that is not there can't be read: both must fail
SPARE_BAD := $(PROJECT_ROOT)/build/spare_list_bad
spare-list-bad:
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@set -e; \
	expect_failure() { \
	  case=$$1; database=$$2; reason=$$3; \
	  if $(call SPARE_LIST,$$database,$(SPARE_BAD)/$$case.csv,$(SPARE_BAD)/$$case.log); then \
	    echo "spare-list-bad: $$case passed, but must fail"; exit 1; \
	  elif grep -q "spare_list: $$reason" $(SPARE_BAD)/$$case.log; then \
	    echo "spare-list-bad: $$case failed as it must:"; grep -h "spare_list: $$reason" $(SPARE_BAD)/$$case.log | sed 's/^/    /'; \
	  else \
	    echo "spare-list-bad: $$case failed for another reason:"; tail -3 $(SPARE_BAD)/$$case.log; exit 1; \
	  fi; \
	}; \
	expect_failure no_spares $(PART_RESULTS)/3_2_place_iop.odb "no free spare cells"; \
	expect_failure no_database $(SPARE_BAD)/absent.odb "no database"; \
	echo "spare-list-bad: every bad input failed"
