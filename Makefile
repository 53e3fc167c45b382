# ecr_router build

PROJECT_ROOT := $(CURDIR)
NUM_CORES    ?= 4
SHELL        := /bin/bash

.PHONY: help
help:
	@echo "Partition: partition-synth partition-floorplan partition-place partition-views partition-early"
	@echo "Estimates: partition-sram-hold partition-congestion partition-ir partition-image"
	@echo "Routing:   partition-cts partition-route partition-final partition-route-report partition-routed-views"
	@echo "           top-cts top-grt top-route top-final top-route-report"
	@echo "Routed:    routed-check routed-check-bad flat-timing flat-timing-bad"
	@echo "           memory-test memory-test-bad scan-shift-final spare-list spare-list-bad"
	@echo "Sign-off:  signoff signoff-partition signoff-top signoff-layouts signoff-memory signoff-memory-bad"
	@echo "           scan-toggle scan-toggle-bad partition-signoff-layout partition-routed-image"
	@echo "Hand-off:  handoff handoff-bad"
	@echo "Synthesis: netlist-summary-bad"
	@echo "Top:       top-synth top-floorplan top-place top-report top-image top-ir top-early top-check-floorplan"
	@echo "Function:  unit bench function-top function-partition scan-shift scan-shift-bad"
	@echo "Proofs:    equiv-partition equiv-top equiv-bad"
	@echo "Fix:       eco-sources eco-unit eco-bench eco-mutants eco-start eco-start-bad eco-synth eco-patch eco-final"
	@echo "           eco-masks eco-masks-bad eco-spare-check eco-spare-check-bad eco-equiv eco-equiv-bad eco-compare"
	@echo "           eco-memory-test eco-memory-test-bad eco-scan-shift-final"
	@echo "CI:        ci"
	@echo "Checks:    check-floorplan check-floorplan-bad"

include tools/tools.mk
include flow/common/summary.mk
include flow/ecr_partition/rules.mk
include flow/ecr_router/rules.mk
include eco/eco.mk
include eco/mutants.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/spares.mk
include tests/bist/bist.mk

# Unit benches and the system testbench
.PHONY: unit bench
unit:
	SIM_RUN="$(SIM_RUN)" sh tests/unit/run.sh

bench:
	sh tests/bench/run.sh

# Sign-off's function checks at each level: sources, bench, coverage, mutants
# Run them one at a time: the top's mutant check builds two proofs of 16 to
# 17 GB each.
SIGNOFF_CORES ?= 4
.PHONY: function-top function-partition
function-top:
	$(MAKE) eco-sources
	signoff run signoff/ecr_router.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function-top

function-partition:
	signoff run signoff/ecr_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function-partition

# Everything that CI runs, in order
.PHONY: ci
ci:
	bash scripts/ci.sh

# Shift simulation through every chain of the placed netlists, and the same
# on deliberately broken copies, which must fail
.PHONY: scan-shift scan-shift-bad
scan-shift:
	SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" sh tests/scan/run.sh

scan-shift-bad:
	SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" sh tests/scan/run.sh bad
