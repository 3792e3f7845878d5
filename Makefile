# tool commands and their options
include tools/tools.mk

BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
SIGNOFF_DIR_OUT := $(BUILD)/signoff

.PHONY: all help test-model signoff-quick early ci signoff
all: signoff

help:
	@echo "targets: test-model bench synth-partition place-partition route-partition gds-partition"
	@echo "         synth-top place-top route-top gds-top signoff-quick early ci signoff"

include flow/flow.mk
include tb/bench.mk
include flow/checks.mk

# reference model and check scripts
test-model:
	python3 -m pytest -q tests

# sources, benches, coverage and mutants at both levels
signoff-quick:
	$(SIGNOFF) run signoff/ddu_partition.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/ddu_partition
	$(SIGNOFF) run signoff/ddu_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/ddu_top

# constraints and taps of every level before routing
early: $(PART_DIR)/place.def $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/ddu_partition.toml --early $(PART_DIR)/place.def --out $(BUILD)/ci/ddu_partition.early
	$(SIGNOFF) run signoff/ddu_top.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/ci/ddu_top.early

ci: test-model signoff-quick place-partition equiv-partition-place early check-floorplan-partition
