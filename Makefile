# ecr_router build

PROJECT_ROOT := $(CURDIR)
NUM_CORES    ?= 4
SHELL        := /bin/bash

.PHONY: help
help:
	@echo "Partition: partition-synth partition-floorplan partition-place partition-views partition-early"
	@echo "Estimates: partition-sram-hold partition-congestion partition-ir partition-image"
	@echo "Checks:    check-floorplan check-floorplan-bad"

include tools/tools.mk
include flow/ecr_partition/rules.mk
-include flow/ecr_router/rules.mk
