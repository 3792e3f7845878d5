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

.PHONY: check-floorplan-partition check-floorplan-top check-x-reset

# The DEFs are read as they stand and are not prerequisites, so that a check never starts the
# layout flow. A missing DEF fails the check.
check-floorplan-partition:
	@$(call check_log,python3 scripts/check_floorplan.py --level partition --def $(CHECK_PART_DEF) \
	  $(addprefix --lef ,$(PART_LEFS)) --settings flow/ddu_partition/config.mk,$(CHECK_DIR)/floorplan_partition.log)

check-floorplan-top:
	@$(call check_log,python3 scripts/check_floorplan.py --level top --def $(CHECK_TOP_DEF) \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --settings ,$(sort $(wildcard flow/ddu_top/*.tcl))),\
	  $(CHECK_DIR)/floorplan_top.log)

check-x-reset:
	@mkdir -p $(CHECK_X_DIR)
	@printf '%s\n' $(abspath $(CHECK_X_SOURCES)) > $(CHECK_X_DIR)/files.f
	@$(call check_log,python3 scripts/check_reset_x.py --files $(CHECK_X_DIR)/files.f --out $(CHECK_X_DIR) \
	  --simulator '$(call sim_four_state,x_after_reset_tb,$(CHECK_X_DIR)/files.f)',$(CHECK_DIR)/x_reset.log)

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
