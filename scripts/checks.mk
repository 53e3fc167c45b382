# Own checks of the routed levels

PART_ROUTE_DRC := $(PART_BUILD)/orfs/reports/asap7/ecr_partition/base/5_route_drc.rpt
TOP_ROUTE_RUNS := capture setupslow port_holdfast_capture port_holdfast_func phasesfast shiftfast shiftslow
TOP_ROUTE_DRC  := $(foreach run,$(TOP_ROUTE_RUNS),\
  $(TOP_LATE_BUILD)/orfs/reports/asap7/ecr_router/base/5_4_eco_$(run)_drc.rpt) $(ECO_DRC)
ROUTED_CHECK = python3 $(PROJECT_ROOT)/scripts/routed_check.py

# Slack of every report session, router violations, hold cells, SLVT share
# and utilization of the routed block
.PHONY: routed-check routed-check-bad
routed-check:
	$(ROUTED_CHECK) --partition $(PART_ROUTE_REPORTS) --top $(TOP_ROUTE_REPORTS) \
	  --drc $(PART_ROUTE_DRC) $(TOP_ROUTE_DRC) --pending $(PROJECT_ROOT)/signoff/pending

# Each spoiled copy of the reports must fail for its own reason
ROUTED_BAD := $(PROJECT_ROOT)/build/routed_check_bad
routed-check-bad:
	@rm -rf $(ROUTED_BAD) && mkdir -p $(ROUTED_BAD)
	@set -e; \
	expect_failure() { \
	  name=$$1; reason=$$2; shift 2; \
	  if $(ROUTED_CHECK) "$$@" > $(ROUTED_BAD)/$$name.log 2>&1; then \
	    echo "routed-check-bad: $$name passed, but must fail"; exit 1; \
	  elif grep -Eq "($$reason.* FAIL|FAIL.*$$reason)" $(ROUTED_BAD)/$$name.log; then \
	    echo "routed-check-bad: $$name failed as it must ($$reason)"; \
	  else \
	    echo "routed-check-bad: $$name failed for another reason:"; tail -3 $(ROUTED_BAD)/$$name.log; exit 1; \
	  fi; \
	}; \
	spoil() { \
	  rm -rf $(ROUTED_BAD)/partition $(ROUTED_BAD)/top; \
	  cp -r $(PART_ROUTE_REPORTS) $(ROUTED_BAD)/partition; cp -r $(TOP_ROUTE_REPORTS) $(ROUTED_BAD)/top; \
	}; \
	spoil; sed -i 's/^\(route_report: FF hold_wns_ps\) .*/\1 -3.0/' $(ROUTED_BAD)/partition/FF.log; \
	expect_failure hold "partition:FF:hold_wns_ps" --partition $(ROUTED_BAD)/partition --top $(ROUTED_BAD)/top \
	  --drc $(PART_ROUTE_DRC) $(TOP_ROUTE_DRC); \
	spoil; sed -i 's/^\(route_report: func_SS hold_area_um2\) .*/\1 9000.0/' $(ROUTED_BAD)/top/func_SS.log; \
	expect_failure hold_area "block:hold_area_pct" --partition $(ROUTED_BAD)/partition --top $(ROUTED_BAD)/top \
	  --drc $(PART_ROUTE_DRC) $(TOP_ROUTE_DRC); \
	spoil; sed -i 's/^\(route_report: SS utilization_pct\) .*/\1 63.0/' $(ROUTED_BAD)/partition/SS.log; \
	expect_failure utilization "partition:utilization_pct" --partition $(ROUTED_BAD)/partition --top $(ROUTED_BAD)/top \
	  --drc $(PART_ROUTE_DRC) $(TOP_ROUTE_DRC); \
	spoil; sed -i '/slvt_pct/d' $(ROUTED_BAD)/top/func_SS.log; \
	expect_failure missing "no slvt_pct" --partition $(ROUTED_BAD)/partition --top $(ROUTED_BAD)/top \
	  --drc $(PART_ROUTE_DRC) $(TOP_ROUTE_DRC); \
	spoil; printf 'violation type: Short\n\tsrcs: net:a net:b\n' > $(ROUTED_BAD)/drc.rpt; \
	expect_failure violations "violations:drc.rpt" --partition $(ROUTED_BAD)/partition --top $(ROUTED_BAD)/top \
	  --drc $(PART_ROUTE_DRC) $(ROUTED_BAD)/drc.rpt; \
	spoil; cp $(word 3,$(TOP_ROUTE_DRC)) $(ROUTED_BAD)/earlier_drc.rpt; \
	printf 'violation type: Short\n\tsrcs: net:a net:b\n' >> $(ROUTED_BAD)/earlier_drc.rpt; \
	expect_failure earlier_repair "violations:earlier_drc.rpt" --partition $(ROUTED_BAD)/partition --top $(ROUTED_BAD)/top \
	  --drc $(PART_ROUTE_DRC) $(filter-out $(word 3,$(TOP_ROUTE_DRC)),$(TOP_ROUTE_DRC)) $(ROUTED_BAD)/earlier_drc.rpt; \
	spoil; printf 'routed:partition:*:hold_wns_ps  a row that covers no miss\n' > $(ROUTED_BAD)/pending; \
	expect_failure stale_row "covers no miss" --partition $(ROUTED_BAD)/partition --top $(ROUTED_BAD)/top \
	  --drc $(PART_ROUTE_DRC) $(TOP_ROUTE_DRC) --pending $(ROUTED_BAD)/pending; \
	spoil; rm $(ROUTED_BAD)/top/shift_FF.log; \
	expect_failure no_report "no report" --partition $(ROUTED_BAD)/partition --top $(ROUTED_BAD)/top \
	  --drc $(PART_ROUTE_DRC) $(TOP_ROUTE_DRC); \
	echo "routed-check-bad: every spoiled copy failed"

# Sign-off of both levels, each in full and with the shift workload for power
# and drop, then the project's own checks of the routed block. The top's run
# reads the partition's, so the partition goes first. One sign-off run at a
# time, with nothing else beside it (runs/memory-r01.rst, runs/memory-r02.rst).
# Routine runs of the shift workload judge power and drop only; a release
# runs every check on it too (SIGNOFF_SHIFT_FULL).
SIGNOFF_SHIFT_FULL ?= $(if $(SIGNOFF_RELEASE),1,)
SIGNOFF_SHIFT = -D variant=-shift -D power_mode=shift -D workload=test=shift $(if $(SIGNOFF_SHIFT_FULL),,--only power,ir)
# Threads of each level's run: the partition's checks took 15.2 GiB at 8, the
# top's 46.6 GiB at 4, on a 47.2 GiB machine
SIGNOFF_PART_CORES ?= 8
SIGNOFF_TOP_CORES  ?= 4
# --release applies the release bars to both levels' main runs, which then
# compare their figures with runs/signoff.csv and may not write them. The
# shift workload's runs write theirs in every case.
SIGNOFF_RELEASE ?=
SIGNOFF_FLAGS = $(if $(SIGNOFF_RELEASE),$(SIGNOFF_RELEASE),--record)
SIGNOFF_SHIFT_FLAGS = --record
# Memory and swap that the top's run needs at SIGNOFF_TOP_CORES threads: the
# mutant check's two 16-17 GB proof builds and the command's own 14.7 GB
# process met, beside the other checks, at more than the machine's memory
SIGNOFF_TOP_MIN_GIB ?= 72
# Where the machine has less, make signoff adds a swap file of the missing
# size (as root, with SIGNOFF_SWAP_RESERVE_GIB left free for the build);
# SIGNOFF_ADD_SWAP=0 makes it stop instead
SIGNOFF_ADD_SWAP ?= 1
SIGNOFF_SWAP_FILE ?= /var/tmp/ecr_router_signoff.swap
SIGNOFF_SWAP_RESERVE_GIB ?= 20
SIGNOFF_MEMORY = bash $(PROJECT_ROOT)/scripts/signoff_memory.sh

# The layouts that sign-off judges, built as CI builds them, each level at
# the thread count of its runs of record; on a built tree the flow's stages
# are up to date and only the reports run again
.PHONY: signoff-layouts signoff-memory
signoff-layouts:
	$(MAKE) partition-place partition-views NUM_CORES=8
	$(MAKE) partition-final partition-routed-views partition-route-report NUM_CORES=8
	$(MAKE) top-place NUM_CORES=4
	$(MAKE) top-final NUM_CORES=4
	$(MAKE) eco-start eco-sources eco-synth NUM_CORES=4
	$(MAKE) eco-final top-route-report TOP_REPORT_DB=$(ECO_ROUTED) NUM_CORES=4

# Judged before any sign-off run, so that a machine that can't hold the
# top's run stops at once and not after the partition's runs
signoff-memory:
	$(SIGNOFF_MEMORY) $(SIGNOFF_TOP_MIN_GIB) $(SIGNOFF_SWAP_FILE) $(SIGNOFF_ADD_SWAP) $(SIGNOFF_SWAP_RESERVE_GIB)

# A machine short of memory must fail where swap may not be added, and where
# there is no room for it, and must be left without a new file
.PHONY: signoff-memory-bad
SIGNOFF_MEMORY_BAD := $(PROJECT_ROOT)/build/signoff_memory_bad
signoff-memory-bad:
	@rm -rf $(SIGNOFF_MEMORY_BAD) && mkdir -p $(SIGNOFF_MEMORY_BAD)
	@set -e; \
	expect_failure() { \
	  name=$$1; reason=$$2; shift 2; \
	  if $(SIGNOFF_MEMORY) "$$@" > $(SIGNOFF_MEMORY_BAD)/$$name.log 2>&1; then \
	    echo "signoff-memory-bad: $$name passed, but must fail"; exit 1; \
	  elif grep -Eq "FAIL.*($$reason)" $(SIGNOFF_MEMORY_BAD)/$$name.log; then \
	    echo "signoff-memory-bad: $$name failed as it must"; \
	  else \
	    echo "signoff-memory-bad: $$name failed for another reason:"; cat $(SIGNOFF_MEMORY_BAD)/$$name.log; exit 1; \
	  fi; \
	  if [ -e $(SIGNOFF_MEMORY_BAD)/bad.swap ]; then \
	    echo "signoff-memory-bad: $$name left a swap file"; exit 1; \
	  fi; \
	}; \
	expect_failure no_adding "allow make to add it" 100000 $(SIGNOFF_MEMORY_BAD)/bad.swap 0 $(SIGNOFF_SWAP_RESERVE_GIB); \
	expect_failure no_room "GiB free, less than|needs root" 100000 $(SIGNOFF_MEMORY_BAD)/bad.swap 1 $(SIGNOFF_SWAP_RESERVE_GIB); \
	expect_failure usage "usage" 100000 $(SIGNOFF_MEMORY_BAD)/bad.swap; \
	echo "signoff-memory-bad: every short machine failed"

# Compares the locked limits before any run; a release stops unless the
# comparison passed, so that both levels' lock checks compare them too
.PHONY: signoff-lock
signoff-lock:
	@mkdir -p build
	signoff lock | tee build/signoff_lock.txt
	$(if $(SIGNOFF_RELEASE),@grep -q '^LOCK PASS' build/signoff_lock.txt \
	  || (echo "signoff-lock: a release must compare the locked limits; put them where the command finds them"; exit 1))

.PHONY: signoff signoff-partition signoff-top
signoff-partition: signoff-lock signoff-layouts
	signoff run signoff/ecr_partition.toml -j $(SIGNOFF_PART_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/ecr_partition.toml $(SIGNOFF_SHIFT) -j $(SIGNOFF_PART_CORES) $(SIGNOFF_SHIFT_FLAGS)

signoff-top:
	$(MAKE) signoff-memory
	$(MAKE) signoff-partition
	signoff run signoff/ecr_router.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/ecr_router.toml $(SIGNOFF_SHIFT) -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_SHIFT_FLAGS)

# Scan data toggle rate of the shift workload on every chain, from the
# activity of each level's shift run; the bad case has a quiet chain
SCAN_TOGGLE = python3 $(PROJECT_ROOT)/scripts/scan_toggle.py

.PHONY: scan-toggle scan-toggle-bad
scan-toggle:
	$(SCAN_TOGGLE) --activity build/signoff/ecr_partition-shift/activity/activity.tcl \
	  --chains $(PART_BUILD)/scan_chains.txt
	$(SCAN_TOGGLE) --activity build/signoff/ecr_router-shift/activity/activity.tcl \
	  --chains $(TOP_BUILD)/scan_chains.txt

scan-toggle-bad:
	@if $(SCAN_TOGGLE) --activity tests/cases/scan_toggle/bad_activity.tcl \
	  --chains tests/cases/scan_toggle/chains.txt; then \
	  echo "scan-toggle-bad: the quiet chain passed"; exit 1; \
	else echo "scan-toggle-bad: failed as it must"; fi

signoff: signoff-top
	$(MAKE) signoff-memory-bad
	$(MAKE) scan-toggle scan-toggle-bad
	$(MAKE) routed-check routed-check-bad
	$(MAKE) flat-timing flat-timing-bad
	$(MAKE) eco-memory-test eco-memory-test-bad eco-scan-shift-final
	$(MAKE) spare-list spare-list-bad eco-spare-check eco-spare-check-bad
	$(MAKE) eco-start-bad eco-masks eco-masks-bad
