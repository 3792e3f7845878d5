# project checks beside sign-off: floorplan and scan targets, and unknowns after reset

CHECK_DIR := $(BUILD)/checks
CHECK_PART_DEF ?= $(PART_DIR)/place.def
CHECK_TOP_DEF ?= $(TOP_DIR)/place.def

CHECK_X_DIR := $(CHECK_DIR)/x_reset
CHECK_X_SOURCES = rtl/common/ddu_pkg.sv $(filter-out rtl/common/ddu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/x_after_reset_tb.sv

# $(call check_log,COMMAND,LOG): runs, keeps the log and shows it
check_log = mkdir -p $(CHECK_DIR) && { $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status; }

.PHONY: check-floorplan-partition check-floorplan-partition-routed check-floorplan-top check-x-reset

# The DEFs are read as they stand and are not prerequisites, so that a check never starts the
# layout flow. A missing DEF fails the check.
check-floorplan-partition:
	@$(call check_log,python3 scripts/check_floorplan.py --level partition --def $(CHECK_PART_DEF) \
	  $(addprefix --lef ,$(PART_LEFS)) --settings flow/ddu_partition/config.mk,$(CHECK_DIR)/floorplan_partition.log)

# the routed partition: every item again, with its utilization given beside the placed figure
check-floorplan-partition-routed:
	@$(call check_log,python3 scripts/check_floorplan.py --level partition --def $(PART_DIR)/final.def \
	  $(addprefix --lef ,$(PART_LEFS)) --settings flow/ddu_partition/config.mk,$(CHECK_DIR)/floorplan_partition_routed.log)

check-floorplan-top:
	@$(call check_log,python3 scripts/check_floorplan.py --level top --def $(CHECK_TOP_DEF) \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --settings ,$(sort $(wildcard flow/ddu_top/*.tcl))),\
	  $(CHECK_DIR)/floorplan_top.log)

check-x-reset:
	@mkdir -p $(CHECK_X_DIR)
	@printf '%s\n' $(abspath $(CHECK_X_SOURCES)) > $(CHECK_X_DIR)/files.f
	@$(call check_log,python3 scripts/check_reset_x.py --files $(CHECK_X_DIR)/files.f --out $(CHECK_X_DIR) \
	  --simulator '$(call sim_four_state,x_after_reset_tb,$(CHECK_X_DIR)/files.f)',$(CHECK_DIR)/x_reset.log)

# the synthesized netlists of the base and the metal revision against those of the release
# Only the netlists that the RTL of release 1.5 gives are listed. A speed grade's define must leave
# them as they are, so its own netlists are synthesized in a build folder of its own.
NETLIST_DIGESTS := flow/netlists.sha256
NETLISTS := $(PART)/synth.v $(TOP)/synth.v $(PART)/metal/synth.v $(TOP)/metal/synth.v
NETLIST_SOURCE_BUILD ?=
NETLIST_SOURCE ?=

.PHONY: check-netlists netlist-digests

check-netlists:
	@$(call check_log,python3 scripts/netlist_digests.py --digests $(NETLIST_DIGESTS) --build $(BUILD) $(NETLISTS),\
	  $(CHECK_DIR)/netlists.log)

# a release's build folder and its commit and run, such as NETLIST_SOURCE='commit 5b80579, release run r6'
netlist-digests:
	@test -n "$(NETLIST_SOURCE_BUILD)" -a -n "$(NETLIST_SOURCE)" || \
	  { echo "netlist-digests: give NETLIST_SOURCE_BUILD and NETLIST_SOURCE"; exit 1; }
	python3 scripts/netlist_digests.py --write --digests $(NETLIST_DIGESTS) --build $(NETLIST_SOURCE_BUILD) \
	  --source '$(NETLIST_SOURCE)' $(NETLISTS)

# every spare cell of the base's map in a revision's final layout, with its cell, place and
# orientation, and with the ties of its pins unless the revision's metal fix records it as used
# The map is written again from the base's layout, as the hand-off writes it, so the expected cells
# and tied pins are the base's own. The layouts are read as they stand, as above.
SPARE_DIR := $(CHECK_DIR)/spares
SPARE_BASE_PART = $(PART_DIR)/final.def
SPARE_BASE_TOP = $(TOP_DIR)/route.def

# $(call check_spares,LEVEL,REVISION,DEF,METAL RECORD), LEVEL being PART or TOP
check_spares = mkdir -p $(SPARE_DIR)/$(2) && \
  { python3 scripts/spare_map.py --def $(SPARE_BASE_$(1)) --out $(SPARE_DIR)/$(2)/$($(1))_map.csv && \
  python3 scripts/check_spares.py --map $(SPARE_DIR)/$(2)/$($(1))_map.csv --def $(3) \
  $(if $(4),--metal-record $(4)); } > $(SPARE_DIR)/$(2)/$($(1)).log 2>&1; \
  status=$$?; cat $(SPARE_DIR)/$(2)/$($(1)).log; test $$status = 0

# $(call spare_checks,REVISION,PARTITION DEF,TOP DEF,PARTITION RECORD,TOP RECORD): both levels run
spare_checks = failed=""; \
  echo "== $(PART) $(1)"; $(call check_spares,PART,$(1),$(2),$(4)) || failed="$$failed $(PART)"; \
  echo "== $(TOP) $(1)"; $(call check_spares,TOP,$(1),$(3),$(5)) || failed="$$failed $(TOP)"; \
  if [ -n "$$failed" ]; then echo "check-spares-$(1): failed:$$failed"; exit 1; fi

.PHONY: check-spares-base check-spares-eco check-spares-metal

check-spares-base:
	@$(call spare_checks,base,$(PART_DIR)/final.def,$(TOP_DIR)/route.def)

check-spares-eco:
	@$(call spare_checks,eco,$(PART_ECO)/final.def,$(TOP_ECO)/final.def)

check-spares-metal:
	@$(call spare_checks,metal,$(PART_METAL)/final.def,$(TOP_METAL)/final.def,$(PART_METAL)/metal.txt,$(TOP_METAL)/metal.txt)

# scan shift through every chain of the layout flow's netlists as they stand
# the top runs with the partition's netlist inside, or with a model of its chains from the last
# partition run when that netlist is missing
SCAN_SHIFT_DIR := $(CHECK_DIR)/scan_shift
SCAN_PACKAGE ?= rtl/common/ddu_pkg.sv
SCAN_PART_NETLIST ?= $(or $(firstword $(wildcard $(PART_DIR)/final.v $(PART_DIR)/place.v)),$(PART_DIR)/final.v)
SCAN_TOP_NETLIST ?= $(or $(firstword $(wildcard $(TOP_DIR)/route.v $(TOP_DIR)/cts.v $(TOP_DIR)/place.v)),$(TOP_DIR)/route.v)

# $(call scan_shift,LEVEL,NETLIST,MACRO MODELS)
scan_shift = python3 scripts/scan_shift.py --level $(1) --netlist $(2) --package $(SCAN_PACKAGE) \
  --cells '$(PLATFORM_DIR)/verilog/stdcell/*.v' --macros $(3) --out $(SCAN_SHIFT_DIR)/$(1) \
  --simulator '$(call sim_four_state,scan_shift_tb,$(SCAN_SHIFT_DIR)/$(1)/files.f)'

.PHONY: check-scan-partition check-scan-top

check-scan-partition:
	@$(call check_log,$(call scan_shift,partition,$(SCAN_PART_NETLIST),macros/fakeregfile_32x46.v),\
	  $(CHECK_DIR)/scan_partition.log)

check-scan-top:
	@$(call check_log,$(call scan_shift,top,$(SCAN_TOP_NETLIST),macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v) \
	  --partition $(SCAN_PART_NETLIST) --partition-chains $(SCAN_SHIFT_DIR)/partition/chains.json,\
	  $(CHECK_DIR)/scan_top.log)

# flat timing of the top with every copy of the partition inside, each with its own parasitics,
# in both modes at the slow and the fast corner
# Each level takes the netlist and parasitics of its last whole sign-off run, and the check fails
# when one of them is missing. FLAT_FROM=flow takes the layout flow's files instead, for a run
# before sign-off, and its result then stands for the flow's extraction only.
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast
FLAT_CLOCK_PERIOD ?= $(CLOCK_PERIOD)
FLAT_TOP_RUN ?= $(BUILD)/signoff/$(TOP)-base
FLAT_PART_RUN ?= $(BUILD)/signoff/$(PART)-base
FLAT_FROM ?= signoff

ifeq ($(FLAT_FROM),flow)
FLAT_TOP_NETLIST ?= $(or $(wildcard $(TOP_DIR)/final.v),$(TOP_DIR)/route.v)
FLAT_TOP_SPEF_slow ?= $(TOP_DIR)/route.spef
FLAT_TOP_SPEF_fast ?= $(TOP_DIR)/route.spef
FLAT_PART_NETLIST ?= $(PART_DIR)/final.v
FLAT_PART_SPEF_slow ?= $(PART_DIR)/route.timing.spef
FLAT_PART_SPEF_fast ?= $(PART_DIR)/route.hold.spef
else ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_PART_NETLIST ?= $(FLAT_PART_RUN)/layout/final.v
FLAT_PART_SPEF_slow ?= $(FLAT_PART_RUN)/parasitics/SS.spef
FLAT_PART_SPEF_fast ?= $(FLAT_PART_RUN)/parasitics/FF.spef
else
$(error FLAT_FROM is $(FLAT_FROM), where it takes signoff or flow)
endif
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) \
  $(foreach corner,slow fast,$(FLAT_TOP_SPEF_$(corner)) $(FLAT_PART_SPEF_$(corner)))

# The clock gates' arc from CLK to GCLK holds only while ENA or SE is 1. With scan_en held at 1 by
# case analysis, OpenSTA then passes no clock edge through them and leaves their registers
# untimed, so the sessions read copies of the sequential libraries without that condition.
FLAT_LIB_DIR := $(FLAT_DIR)/liberty
flat_cell_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))
FLAT_CELLS_slow ?= $(SLOW_CELL_LIBS)
FLAT_CELLS_fast ?= $(FAST_CELL_LIBS)
FLAT_LIBS_slow = $(call flat_cell_libs,$(FLAT_CELLS_slow)) $(PART_MACRO_LIBS) $(TOP_MACRO_LIBS)
FLAT_LIBS_fast = $(call flat_cell_libs,$(FLAT_CELLS_fast)) $(PART_MACRO_LIBS) $(TOP_MACRO_LIBS)

$(FLAT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@

# A timer that links from LEF only, such as OpenROAD, also needs the LEF files of the cells and
# macros in FLAT_LEFS, and never the partition's, which would stand in for its netlist.
FLAT_LEFS ?=

# $(call flat_timing,MODE,CORNER,LOG,ENVIRONMENT): one session, exits non-zero on any fault
flat_timing = env LIBS='$(abspath $(FLAT_LIBS_$(2)))' TOP=$(TOP) BLOCK=$(PART) \
  TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) BLOCK_NETLIST=$(abspath $(FLAT_PART_NETLIST)) \
  TOP_SPEF=$(abspath $(FLAT_TOP_SPEF_$(2))) BLOCK_SPEF=$(abspath $(FLAT_PART_SPEF_$(2))) \
  SDC=$(abspath $(TOP_SDC)) SIGNOFF_MODE=$(1) CORNER_NAME=$(2) CLOCK_PERIOD=$(FLAT_CLOCK_PERIOD) \
  TYPICAL_ONLY='fakeregfile_32x46 fakeregfile_64x64' PATHS=$(abspath $(basename $(3)).paths.txt) \
  $(if $(FLAT_LEFS),LEFS='$(abspath $(FLAT_LEFS))') $(4) \
  $(PNR_SCRIPT) flow/common/flat_timing.tcl > $(3) 2>&1

# the lines of a session's log that tell its result
flat_summary = grep -E '^(fault:|worst |flat timing )' $(1)

.PHONY: check-flat-timing check-flat-timing-selftest

check-flat-timing check-flat-timing-selftest: PNR_THREADS = 2

# $(call flat_session,MODE.CORNER)
flat_session = $(call flat_timing,$(basename $(1)),$(subst .,,$(suffix $(1))),$(FLAT_DIR)/$(1).log)

# every session runs, and the target fails if any of them failed
check-flat-timing: $(FLAT_LIBS_slow) $(FLAT_LIBS_fast)
	@mkdir -p $(FLAT_DIR)
	@echo "check-flat-timing: files of $(FLAT_FROM):"; for file in $(FLAT_INPUTS); do echo "  $$file"; done
	@missing=""; for file in $(FLAT_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "check-flat-timing: missing:$$missing"; \
	  echo "check-flat-timing: FAIL, the $(FLAT_FROM) files are incomplete (FLAT_FROM=flow reads the layout flow's)"; exit 1; fi
	@failed=""; \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(session)) || failed="$$failed $(session)"; \
	  $(call flat_summary,$(FLAT_DIR)/$(session).log);) \
	if [ -n "$$failed" ]; then echo "check-flat-timing: failed:$$failed"; exit 1; fi; \
	echo "check-flat-timing: every session passed"

# the ECO revision at its own period, from its sign-off runs alone, with the SLVT cells of its rounds
FLAT_ECO_TOP_RUN = $(BUILD)/signoff/$(TOP)-eco
FLAT_ECO_PART_RUN = $(BUILD)/signoff/$(PART)-eco

.PHONY: check-flat-timing-eco
check-flat-timing-eco:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(CHECK_DIR)/flat_eco FLAT_CLOCK_PERIOD=$(ECO_PERIOD) \
	  FLAT_CELLS_slow='$$(ECO_SLOW_CELL_LIBS)' FLAT_CELLS_fast='$$(ECO_FAST_CELL_LIBS)' \
	  FLAT_TOP_NETLIST=$(FLAT_ECO_TOP_RUN)/layout/final.v FLAT_PART_NETLIST=$(FLAT_ECO_PART_RUN)/layout/final.v \
	  FLAT_TOP_SPEF_slow=$(FLAT_ECO_TOP_RUN)/parasitics/SS.spef FLAT_TOP_SPEF_fast=$(FLAT_ECO_TOP_RUN)/parasitics/FF.spef \
	  FLAT_PART_SPEF_slow=$(FLAT_ECO_PART_RUN)/parasitics/SS.spef FLAT_PART_SPEF_fast=$(FLAT_ECO_PART_RUN)/parasitics/FF.spef

# the metal fix of the ECO revision, from its sign-off runs alone
FLAT_METAL_TOP_RUN = $(BUILD)/signoff/$(TOP)-metal
FLAT_METAL_PART_RUN = $(BUILD)/signoff/$(PART)-metal

.PHONY: check-flat-timing-metal
check-flat-timing-metal:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(CHECK_DIR)/flat_metal FLAT_CLOCK_PERIOD=$(ECO_PERIOD) \
	  FLAT_CELLS_slow='$$(ECO_SLOW_CELL_LIBS)' FLAT_CELLS_fast='$$(ECO_FAST_CELL_LIBS)' \
	  FLAT_TOP_NETLIST=$(FLAT_METAL_TOP_RUN)/layout/final.v FLAT_PART_NETLIST=$(FLAT_METAL_PART_RUN)/layout/final.v \
	  FLAT_TOP_SPEF_slow=$(FLAT_METAL_TOP_RUN)/parasitics/SS.spef FLAT_TOP_SPEF_fast=$(FLAT_METAL_TOP_RUN)/parasitics/FF.spef \
	  FLAT_PART_SPEF_slow=$(FLAT_METAL_PART_RUN)/parasitics/SS.spef FLAT_PART_SPEF_fast=$(FLAT_METAL_PART_RUN)/parasitics/FF.spef

# the check must fail with half the clock period, and with a missing SPEF
FLAT_HALF_PERIOD = $(shell expr $(FLAT_CLOCK_PERIOD) / 2)

check-flat-timing-selftest: $(FLAT_LIBS_slow)
	@mkdir -p $(FLAT_DIR)/selftest
	@if $(call flat_timing,func,slow,$(FLAT_DIR)/selftest/half_period.log,CLOCK_PERIOD=$(FLAT_HALF_PERIOD)); then \
	  echo "check-flat-timing-selftest: passed at a period of $(FLAT_HALF_PERIOD)"; exit 1; fi; \
	$(call flat_summary,$(FLAT_DIR)/selftest/half_period.log); \
	grep -q '^fault: setup: ' $(FLAT_DIR)/selftest/half_period.log || \
	  { echo "check-flat-timing-selftest: a period of $(FLAT_HALF_PERIOD) failed, but not on setup"; exit 1; }
	@if $(call flat_timing,func,slow,$(FLAT_DIR)/selftest/missing_spef.log,BLOCK_SPEF=$(abspath $(FLAT_DIR)/selftest/missing.spef)); then \
	  echo "check-flat-timing-selftest: passed without the partition's parasitics"; exit 1; fi; \
	$(call flat_summary,$(FLAT_DIR)/selftest/missing_spef.log); \
	grep -q '^fault: read: missing ' $(FLAT_DIR)/selftest/missing_spef.log || \
	  { echo "check-flat-timing-selftest: a missing SPEF failed, but not as missing"; exit 1; }
	@echo "check-flat-timing-selftest: both bad inputs failed"

# worst hold, register file pins and ready inputs of each sign-off run, in func at SS and FF
# The sign-off database is read as sign-off wrote it, which only the open OpenROAD can do.
BOUNDARY_DIR := $(CHECK_DIR)/boundary
BOUNDARY_RUNS := $(PART)-base $(PART)-eco $(TOP)-base $(TOP)-eco
BOUNDARY_CORNER_slow := SS
BOUNDARY_CORNER_fast := FF

BOUNDARY_CELLS_base_slow = $(SLOW_CELL_LIBS)
BOUNDARY_CELLS_base_fast = $(FAST_CELL_LIBS)
BOUNDARY_CELLS_eco_slow = $(ECO_SLOW_CELL_LIBS)
BOUNDARY_CELLS_eco_fast = $(ECO_FAST_CELL_LIBS)
BOUNDARY_VIEWS_base = $(PART_DIR)/views
BOUNDARY_VIEWS_eco = $(PART_ECO)/views
BOUNDARY_PERIOD_base = $(CLOCK_PERIOD)
BOUNDARY_PERIOD_eco = $(ECO_PERIOD)

# $(call boundary_libs,LEVEL,REVISION,CORNER)
boundary_libs = $(call flat_cell_libs,$(BOUNDARY_CELLS_$(2)_$(3))) \
  $(if $(filter $(TOP),$(1)),$(TOP_MACRO_LIBS) $(BOUNDARY_VIEWS_$(2))/$(PART)_$(3).lib,$(PART_MACRO_LIBS))

# $(call boundary_timing,LEVEL,REVISION,CORNER)
boundary_timing = env LIBS='$(abspath $(call boundary_libs,$(1),$(2),$(3)))' \
  DATABASE=$(abspath $(BUILD)/signoff/$(1)-$(2)/layout/final.odb) \
  SPEF=$(abspath $(BUILD)/signoff/$(1)-$(2)/parasitics/$(BOUNDARY_CORNER_$(3)).spef) \
  SDC=$(abspath $(if $(filter $(TOP),$(1)),$(TOP_SDC),$(PART_SDC))) SIGNOFF_MODE=func \
  CORNER_NAME=$(BOUNDARY_CORNER_$(3)) CLOCK_PERIOD=$(BOUNDARY_PERIOD_$(2)) \
  $(OPENROAD_SCRIPT) flow/common/boundary_timing.tcl > $(BOUNDARY_DIR)/$(1)-$(2).$(3).txt 2>&1

.PHONY: report-boundary-timing
report-boundary-timing: PNR_THREADS = 2
report-boundary-timing: $(filter $(FLAT_LIB_DIR)/%,$(call flat_cell_libs,$(ECO_SLOW_CELL_LIBS) $(ECO_FAST_CELL_LIBS)))
	@mkdir -p $(BOUNDARY_DIR)
	@failed=""; \
	$(foreach level,$(PART) $(TOP),$(foreach revision,base eco,$(foreach corner,slow fast,\
	  $(call boundary_timing,$(level),$(revision),$(corner)) || failed="$$failed $(level)-$(revision).$(corner)"; \
	  sed -n '/^== summary/,/^$$/p;/^fault/p' $(BOUNDARY_DIR)/$(level)-$(revision).$(corner).txt;))) \
	if [ -n "$$failed" ]; then echo "report-boundary-timing: failed:$$failed"; exit 1; fi
