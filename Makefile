# tool commands and their options
include tools/tools.mk

BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
# options of the four whole runs, such as --record to write their figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_DIR_OUT := $(BUILD)/signoff
# every revision of each level that make handoff delivers, each with targets handoff-partition-NAME
# and handoff-top-NAME
HANDOFF_REVISIONS ?= base eco metal fast

.PHONY: all help test-model signoff-quick early ci signoff
all: signoff

help:
	@echo "targets: test-model bench synth-partition place-partition route-partition gds-partition"
	@echo "         synth-top place-top route-top gds-top signoff-quick early ci signoff"
	@echo "         equiv-partition-place equiv-partition-final equiv-top-synth check-place-faults"
	@echo "         eco-partition eco-top eco-records handoff check-bench-ports check-new-mutants"
	@echo "         check-flat-timing check-flat-timing-eco report-boundary-timing check-top-abstract check-handoff-list"
	@echo "         synth-partition-metal metal-partition synth-top-metal metal-top equiv-partition-metal"
	@echo "         equiv-top-metal check-metal-partition check-metal-top check-flat-timing-metal metal-records"
	@echo "         bench-saturation check-saturation-mutants check-handoff-timing check-shift-views"
	@echo "         check-netlists netlist-digests check-spares-base check-spares-eco check-spares-metal"
	@echo "         check-scan-partition-metal check-scan-top-metal check-floorplan-partition-metal check-floorplan-top-metal"
	@echo "         gds-partition-fast gds-top-fast signoff-partition-fast signoff-top-fast equiv-partition-fast"
	@echo "         equiv-top-fast check-flat-timing-fast check-scan-fast check-floorplan-fast check-spares-fast"

include flow/flow.mk
include tb/bench.mk
include flow/checks.mk
include flow/handoff.mk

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

ci: test-model check-bench-ports signoff-quick bench-saturation check-saturation-mutants place-partition equiv-partition-place \
  early equiv-top-synth check-floorplan-partition

# every level from a clean checkout to GDS, the sign-off command on each, then the
# project's own checks; every step runs, and the target fails if any of them failed
SIGNOFF_STEPS = \
  "gds-partition views-partition" \
  "signoff-partition" \
  "equiv-partition-final" \
  "gds-top" \
  "signoff-top" \
  "check-flat-timing" \
  "check-scan-partition check-scan-top" \
  "check-x-reset bench-top-scan-glitch check-bench-ports" \
  "check-new-mutants" \
  "check-floorplan-partition check-floorplan-partition-routed" \
  "check-floorplan-top CHECK_TOP_DEF=$(TOP_DIR)/route.def" \
  "check-spares-base" \
  "eco-partition equiv-partition-eco" \
  "signoff-partition-eco" \
  "eco-top equiv-top-eco" \
  "signoff-top-eco" \
  "check-flat-timing-eco" \
  "report-boundary-timing" \
  "equiv-partition-eco-base equiv-top-eco-base" \
  "check-macros-partition-eco check-macros-top-eco" \
  "check-spares-eco" \
  "eco-records" \
  "synth-partition-metal metal-partition equiv-partition-metal" \
  "signoff-partition-metal" \
  "synth-top-metal metal-top equiv-top-metal" \
  "check-netlists" \
  "signoff-top-metal" \
  "check-flat-timing-metal" \
  "check-macros-partition-metal check-macros-top-metal check-metal-partition check-metal-top" \
  "check-spares-metal" \
  "check-scan-partition-metal check-scan-top-metal" \
  "check-floorplan-partition-metal check-floorplan-top-metal" \
  "metal-records" \
  "gds-partition-fast" \
  "signoff-partition-fast" \
  "equiv-partition-fast" \
  "gds-top-fast" \
  "signoff-top-fast" \
  "equiv-top-fast" \
  "check-flat-timing-fast" \
  "check-scan-fast" \
  "check-floorplan-fast" \
  "check-spares-fast"

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

.PHONY: signoff-partition signoff-top signoff-partition-eco signoff-top-eco
signoff-partition:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/ddu_partition.toml

signoff-top:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/ddu_top.toml

# the 1.050 GHz revision, by timing ECO on the routed base of each level
signoff-partition-eco:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/ddu_partition.toml -D variant=eco

signoff-top-eco:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/ddu_top.toml -D variant=eco

# the third revision, saturating counters by a metal-only fix of the 1.050 GHz revision
.PHONY: signoff-partition-metal signoff-top-metal
signoff-partition-metal:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/ddu_partition.toml -D variant=metal

signoff-top-metal:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/ddu_top.toml -D variant=metal
