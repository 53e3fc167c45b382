# Flat timing across the partitions

PROJECT_ROOT ?= $(CURDIR)
NUM_CORES    ?= 4
ifndef PNR_RUN
include tools/tools.mk
endif

FLAT_DIR     ?= $(PROJECT_ROOT)/build/flat
FLAT_SCRIPT  := $(PROJECT_ROOT)/scripts/flat_timing.tcl
FLAT_SUMMARY := $(PROJECT_ROOT)/scripts/flat_summary.py
FLAT_CASES   := $(PROJECT_ROOT)/tests/cases/flat_timing
FLAT_MODES   ?= func capture shift
FLAT_CORNERS ?= SS FF
FLAT_TIMEOUT ?= 600

# Take the sign-off outputs, or the routed databases' netlists with the
# parasitics of their route reports with FLAT_INPUTS=routed. The top is the
# metal-only fix of release 1.2. Each session
# fills in @MODE@ and @CORNER@ in a path.
FLAT_INPUTS ?= signoff
ifeq ($(FLAT_INPUTS),routed)
FLAT_TOP_NETLIST  ?= $(PROJECT_ROOT)/build/ecr_router/orfs/results/asap7/ecr_router/eco/6_final.v
FLAT_TOP_SPEF     ?= $(PROJECT_ROOT)/build/ecr_router/reports/routed/6_final.spef
FLAT_PART_NETLIST ?= $(PROJECT_ROOT)/build/ecr_partition/orfs/results/asap7/ecr_partition/base/6_final.v
FLAT_PART_SPEF    ?= $(PROJECT_ROOT)/build/ecr_partition/routed_views/ecr_partition.spef
else
FLAT_TOP_NETLIST  ?= $(PROJECT_ROOT)/build/signoff/ecr_router/layout/final.v
FLAT_TOP_SPEF     ?= $(PROJECT_ROOT)/build/signoff/ecr_router/parasitics/@CORNER@.spef
FLAT_PART_NETLIST ?= $(PROJECT_ROOT)/build/signoff/ecr_partition/layout/final.v
FLAT_PART_SPEF    ?= $(PROJECT_ROOT)/build/signoff/ecr_partition/parasitics/@CORNER@.spef
endif

# Read the top's cells at one corner, then every SRAM of both levels. The
# partition's own Liberty stays out, since its netlist stands in its place.
FLAT_KIT  ?= $(FLOW_HOME)/platforms/asap7
FLAT_LIBS ?= \
  $(foreach vt,RVT LVT SLVT, \
    $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_@CORNER@_nldm_220123.lib \
    $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_@CORNER@_nldm_220122.lib.gz \
    $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_@CORNER@_nldm_211120.lib.gz \
    $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_@CORNER@_nldm_211120.lib.gz \
    $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_@CORNER@_nldm_211120.lib.gz) \
  $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256, \
    $(FLAT_KIT)/lib/NLDM/$(ram).lib)

FLAT_SDC_DIR   ?= $(PROJECT_ROOT)/constraints/ecr_router
FLAT_EXTRA_SDC ?=

# Run one session a mode and corner, in sequence, then the verdict
# $(1) folder, $(2) modes, $(3) corners
define flat_sessions
mkdir -p $(1); \
fill() { echo "$$1" | sed "s/@MODE@/$$mode/g; s/@CORNER@/$$corner/g"; }; \
for mode in $(2); do \
  for corner in $(3); do \
    log=$(1)/$${mode}_$${corner}.log; \
    echo "flat-timing: $$mode at $$corner, log $$log"; \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(1) \
    FLAT_LIBS="$$(fill "$(strip $(FLAT_LIBS))")" \
    FLAT_TOP_NETLIST="$(FLAT_TOP_NETLIST)" FLAT_PART_NETLIST="$(FLAT_PART_NETLIST)" \
    FLAT_TOP_SPEF="$$(fill "$(FLAT_TOP_SPEF)")" FLAT_PART_SPEF="$$(fill "$(FLAT_PART_SPEF)")" \
    FLAT_SDC="$(FLAT_SDC_DIR)/$$mode.sdc $(FLAT_EXTRA_SDC)" \
    /usr/bin/time -a -o $$log -f "flat: $$mode $$corner wall_s %e\nflat: $$mode $$corner peak_kb %M" \
      timeout $(FLAT_TIMEOUT) $(PNR_RUN) $(FLAT_SCRIPT) > $$log 2>&1; \
    echo "flat: $$mode $$corner status $$?" >> $$log; \
    grep -h "^Error" $$log | head -3; \
  done; \
done; \
python3 $(FLAT_SUMMARY) --logs $(1) --modes "$(2)" --corners "$(3)" --out $(1)/summary.txt
endef

.PHONY: flat-timing
flat-timing:
	@$(call flat_sessions,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS))

# Bad inputs, each of which must fail for its own reason
# $(1) case, $(2) mode, $(3) corner, $(4) text that the summary must hold
FLAT_BAD_DIR := $(FLAT_DIR)/bad
define flat_bad
@echo "flat-timing-bad: case $(1), expecting '$(4)'"
@rm -rf $(FLAT_BAD_DIR)/$(1)
@mkdir -p $(FLAT_BAD_DIR)
@if ( $(call flat_sessions,$(FLAT_BAD_DIR)/$(1),$(2),$(3)) ) > $(FLAT_BAD_DIR)/$(1).out 2>&1; then \
  echo "flat-timing-bad: case $(1) passed, but it must fail"; exit 1; \
fi
@if ! grep -F -q -- "$(4)" $(FLAT_BAD_DIR)/$(1)/summary.txt; then \
  echo "flat-timing-bad: case $(1) failed, but not for the expected reason:"; \
  grep "flat: fail" $(FLAT_BAD_DIR)/$(1)/summary.txt; exit 1; \
fi
@echo "flat-timing-bad: case $(1) failed as expected:"
@grep -F -- "$(4)" $(FLAT_BAD_DIR)/$(1)/summary.txt | sed 's/^/    /'
endef

FLAT_BAD_CASES := late-phase stopped-phase missing-spef tight-setup time-out truncated-log garbled-log flop-spacing
.PHONY: flat-timing-bad $(FLAT_BAD_CASES:%=flat-bad-%)
.NOTPARALLEL: flat-timing-bad
flat-timing-bad: $(FLAT_BAD_CASES:%=flat-bad-%)
	@echo "flat-timing-bad: all $(words $(FLAT_BAD_CASES)) cases failed as expected"

# Phase 2 late by 400 ps
flat-bad-late-phase: FLAT_EXTRA_SDC = $(FLAT_CASES)/late_phase.sdc
flat-bad-late-phase:
	$(call flat_bad,late-phase,shift,SS,flat: fail shift SS spacing_12_ps)

# Phase 3 never enabled
flat-bad-stopped-phase: FLAT_EXTRA_SDC = $(FLAT_CASES)/stopped_phase.sdc
flat-bad-stopped-phase:
	$(call flat_bad,stopped-phase,shift,SS,flat: fail shift SS phase3_flops 0 (empty phase))

# Partition parasitics absent
flat-bad-missing-spef: FLAT_PART_SPEF = $(FLAT_CASES)/absent_@CORNER@.spef
flat-bad-missing-spef:
	$(call flat_bad,missing-spef,func,FF,missing partition parasitics)

# Core clock setup beyond reach
flat-bad-tight-setup: FLAT_EXTRA_SDC = $(FLAT_CASES)/tight_setup.sdc
flat-bad-tight-setup:
	$(call flat_bad,tight-setup,func,FF,flat: fail func FF setup_register_wns_ps)

# Session cut off by the time limit
flat-bad-time-out: FLAT_TIMEOUT = 5
flat-bad-time-out:
	$(call flat_bad,time-out,capture,FF,session timed out)

# Session log cut short before the phase figures, from the late-phase case
flat-bad-truncated-log: flat-bad-late-phase
	@mkdir -p $(FLAT_BAD_DIR)/truncated-log
	@sed '/phase0_flops/,$$d' $(FLAT_BAD_DIR)/late-phase/shift_SS.log > $(FLAT_BAD_DIR)/truncated-log/shift_SS.log
	@if python3 $(FLAT_SUMMARY) --logs $(FLAT_BAD_DIR)/truncated-log --modes shift --corners SS \
	    --out $(FLAT_BAD_DIR)/truncated-log/summary.txt > $(FLAT_BAD_DIR)/truncated-log.out; then \
	  echo "flat-timing-bad: case truncated-log passed, but it must fail"; exit 1; \
	fi
	@grep -q -F "flat: fail shift SS missing figures" $(FLAT_BAD_DIR)/truncated-log/summary.txt \
	  || (echo "flat-timing-bad: case truncated-log failed, but not for missing figures"; exit 1)
	@echo "flat-timing-bad: case truncated-log failed as expected:"
	@grep -F "flat: fail shift SS missing figures" $(FLAT_BAD_DIR)/truncated-log/summary.txt | sed 's/^/    /'

# Session log with a figure that is no number, from the late-phase case
flat-bad-garbled-log: flat-bad-late-phase
	@mkdir -p $(FLAT_BAD_DIR)/garbled-log
	@sed 's/\(hold_wns_ps\) .*/\1 -nan/' $(FLAT_BAD_DIR)/late-phase/shift_SS.log > $(FLAT_BAD_DIR)/garbled-log/shift_SS.log
	@if python3 $(FLAT_SUMMARY) --logs $(FLAT_BAD_DIR)/garbled-log --modes shift --corners SS \
	    --out $(FLAT_BAD_DIR)/garbled-log/summary.txt > $(FLAT_BAD_DIR)/garbled-log.out; then \
	  echo "flat-timing-bad: case garbled-log passed, but it must fail"; exit 1; \
	fi
	@grep -q -F "flat: fail shift SS hold_wns_ps is not a finite number" $(FLAT_BAD_DIR)/garbled-log/summary.txt \
	  || (echo "flat-timing-bad: case garbled-log failed, but not for the unparsed figure"; exit 1)
	@echo "flat-timing-bad: case garbled-log failed as expected:"
	@grep -F "flat: fail shift SS hold_wns_ps is not a finite number" $(FLAT_BAD_DIR)/garbled-log/summary.txt | sed 's/^/    /'

# Spacings of release 1.0 at SS, written into the late-phase case's log: every
# mean lies inside the window, and the latest flop of phase 0 and the
# earliest of phase 1 lie 2,242 ps apart
FLAT_RELEASE_SPACINGS := 01 2277 2242.1 2313.8 12 2530.3 2501.9 2558.8 23 2652.1 2623.6 2680.5 30 2540.6 2503.8 2575.5
flat-bad-flop-spacing: flat-bad-late-phase
	@mkdir -p $(FLAT_BAD_DIR)/flop-spacing
	@set -- $(FLAT_RELEASE_SPACINGS); edits=""; \
	while [ $$# -gt 0 ]; do \
	  edits="$$edits s/\(spacing_$$1_ps\) .*/\1 $$2/; s/\(spacing_$$1_low_ps\) .*/\1 $$3/; s/\(spacing_$$1_high_ps\) .*/\1 $$4/;"; \
	  shift 4; \
	done; \
	sed "$$edits" $(FLAT_BAD_DIR)/late-phase/shift_SS.log > $(FLAT_BAD_DIR)/flop-spacing/shift_SS.log
	@if python3 $(FLAT_SUMMARY) --logs $(FLAT_BAD_DIR)/flop-spacing --modes shift --corners SS \
	    --out $(FLAT_BAD_DIR)/flop-spacing/summary.txt > $(FLAT_BAD_DIR)/flop-spacing.out; then \
	  echo "flat-timing-bad: case flop-spacing passed, but it must fail"; exit 1; \
	fi
	@if grep -E -q "flat: fail shift SS spacing_[0-9]+_ps" $(FLAT_BAD_DIR)/flop-spacing/summary.txt; then \
	  echo "flat-timing-bad: case flop-spacing failed on a mean, which must pass"; exit 1; \
	fi
	@grep -q -F "flat: fail shift SS spacing_01_low_ps 2242.1" $(FLAT_BAD_DIR)/flop-spacing/summary.txt \
	  || (echo "flat-timing-bad: case flop-spacing failed, but not on the flops of phases 0 and 1"; exit 1)
	@echo "flat-timing-bad: case flop-spacing failed as expected:"
	@grep "flat: fail" $(FLAT_BAD_DIR)/flop-spacing/summary.txt | sed 's/^/    /'
