# Cell summary of each synthesized netlist

# A summary that fails stops the step and removes the netlist, so that the
# next call synthesizes again instead of taking an unjudged netlist.
#   $(call NETLIST_SUMMARY,NETLIST,SUMMARY,BLOCK_LIBERTY,STEP)
NETLIST_SUMMARY_RUN = python3 $(PROJECT_ROOT)/flow/common/netlist_summary.py
define NETLIST_SUMMARY
$(NETLIST_SUMMARY_RUN) $(1) $(FLOW_HOME)/platforms/asap7 $(3) > $(2) 2>&1 \
  || { cat $(2); echo "$(4): FAIL the netlist summary failed, so $(1) is removed"; rm -f $(1); exit 1; }; \
cat $(2)
endef

# A netlist with a cell that no Liberty holds, and one with two modules,
# must each stop the step and lose the netlist
NETLIST_SUMMARY_BAD := $(PROJECT_ROOT)/build/netlist_summary_bad
.PHONY: netlist-summary-bad
netlist-summary-bad:
	@rm -rf $(NETLIST_SUMMARY_BAD) && mkdir -p $(NETLIST_SUMMARY_BAD)
	@set -e; \
	for case in unknown_cell two_modules; do \
	  cp $(PROJECT_ROOT)/tests/cases/netlist_summary/$$case.v $(NETLIST_SUMMARY_BAD)/$$case.v; \
	  if ( $(call NETLIST_SUMMARY,$(NETLIST_SUMMARY_BAD)/$$case.v,$(NETLIST_SUMMARY_BAD)/$$case.txt,,$$case) ) \
	    > $(NETLIST_SUMMARY_BAD)/$$case.log 2>&1; then \
	    echo "netlist-summary-bad: $$case passed, but must fail"; exit 1; \
	  elif [ -e $(NETLIST_SUMMARY_BAD)/$$case.v ]; then \
	    echo "netlist-summary-bad: $$case failed but kept its netlist"; exit 1; \
	  elif grep -q "$$case: FAIL the netlist summary failed" $(NETLIST_SUMMARY_BAD)/$$case.log; then \
	    echo "netlist-summary-bad: $$case failed as it must: $$(grep '^netlist_summary:' $(NETLIST_SUMMARY_BAD)/$$case.log)"; \
	  else \
	    echo "netlist-summary-bad: $$case failed for another reason:"; cat $(NETLIST_SUMMARY_BAD)/$$case.log; exit 1; \
	  fi; \
	done; \
	echo "netlist-summary-bad: every bad netlist stopped its step"
