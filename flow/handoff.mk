# delivery of each level and revision, from the results and sign-off runs as they stand
# Nothing here is a prerequisite of a built file, so a handoff never starts the layout flow, the
# ECO rounds or a sign-off run. A missing result stops it with the target that builds it.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

# sign-off's name of each corner
HANDOFF_SIGNOFF_slow := SS
HANDOFF_SIGNOFF_fast := FF
HANDOFF_SIGNOFF_typical := TT

# cell libraries of each revision and corner
HANDOFF_CELLS_base_slow = $(SLOW_CELL_LIBS)
HANDOFF_CELLS_base_fast = $(FAST_CELL_LIBS)
HANDOFF_CELLS_base_typical = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
HANDOFF_CELLS_eco_slow = $(ECO_SLOW_CELL_LIBS)
HANDOFF_CELLS_eco_fast = $(ECO_FAST_CELL_LIBS)
HANDOFF_CELLS_eco_typical = $(ECO_TYPICAL_CELL_LIBS)
HANDOFF_CELLS_metal_slow = $(ECO_SLOW_CELL_LIBS)
HANDOFF_CELLS_metal_fast = $(ECO_FAST_CELL_LIBS)
HANDOFF_CELLS_metal_typical = $(ECO_TYPICAL_CELL_LIBS)
HANDOFF_CELLS_fast_slow = $(ECO_SLOW_CELL_LIBS)
HANDOFF_CELLS_fast_fast = $(ECO_FAST_CELL_LIBS)
HANDOFF_CELLS_fast_typical = $(ECO_TYPICAL_CELL_LIBS)

# Every hand-off session reads the sequential libraries as sign-off does, on the copies of the
# flat timing check without the clock gates' condition. With the kit's files, OpenROAD passes no
# clock through a gate while scan_en is held at 1, and two of the partition's fourteen chains lose
# their scan_in and scan_out paths in shift.
HANDOFF_LIBS = $(call flat_cell_libs,$(HANDOFF_CELLS_$(1)_$(2)))
HANDOFF_EDITED_LIBS = $(filter $(FLAT_LIB_DIR)/%,$(foreach revision,$(HANDOFF_REVISIONS),\
  $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_LIBS,$(revision),$(corner)))))

HANDOFF_PERIOD_base = $(CLOCK_PERIOD)
HANDOFF_PERIOD_eco = $(ECO_PERIOD)
HANDOFF_PERIOD_metal = $(ECO_PERIOD)
HANDOFF_PERIOD_fast = $(FAST_PERIOD)

# partition
HANDOFF_PART_base_ODB = $(PART_RESULTS)/6_final.odb
HANDOFF_PART_base_LAYOUT = $(PART_DIR)/final
HANDOFF_PART_base_VIEWS = $(PART_DIR)/views
HANDOFF_PART_base_BUILDER = make gds-partition views-partition
HANDOFF_PART_eco_ODB = $(PART_ECO)/final.odb
HANDOFF_PART_eco_LAYOUT = $(PART_ECO)/final
HANDOFF_PART_eco_VIEWS = $(PART_ECO)/views
HANDOFF_PART_eco_BUILDER = make eco-partition
HANDOFF_PART_metal_ODB = $(PART_METAL)/final.odb
HANDOFF_PART_metal_LAYOUT = $(PART_METAL)/final
HANDOFF_PART_metal_VIEWS = $(PART_METAL)/views
HANDOFF_PART_metal_BUILDER = make metal-partition
HANDOFF_PART_fast_ODB = $(FAST_BUILD)/$(PART)/results/asap7/$(PART)/base/6_final.odb
HANDOFF_PART_fast_LAYOUT = $(FAST_BUILD)/$(PART)/final
HANDOFF_PART_fast_VIEWS = $(FAST_BUILD)/$(PART)/views
HANDOFF_PART_fast_BUILDER = make gds-partition-fast

# top, whose views are written here; its GDS holds the partitions
HANDOFF_TOP_base_ODB = $(TOP_DIR)/route.odb
HANDOFF_TOP_base_LAYOUT = $(TOP_DIR)/route
HANDOFF_TOP_base_GDS = $(TOP_DIR)/final.gds
HANDOFF_TOP_base_PART_VIEWS = $(TOP_PART_VIEWS)
HANDOFF_TOP_base_BUILDER = make gds-top
HANDOFF_TOP_eco_ODB = $(TOP_ECO)/final.odb
HANDOFF_TOP_eco_LAYOUT = $(TOP_ECO)/final
HANDOFF_TOP_eco_GDS = $(TOP_ECO)/final.gds
HANDOFF_TOP_eco_PART_VIEWS = $(TOP_ECO_PART_VIEWS)
HANDOFF_TOP_eco_BUILDER = make eco-top
HANDOFF_TOP_metal_ODB = $(TOP_METAL)/final.odb
HANDOFF_TOP_metal_LAYOUT = $(TOP_METAL)/final
HANDOFF_TOP_metal_GDS = $(TOP_METAL)/final.gds
HANDOFF_TOP_metal_PART_VIEWS = $(TOP_METAL_PART_VIEWS)
HANDOFF_TOP_metal_BUILDER = make metal-top
HANDOFF_TOP_fast_ODB = $(FAST_BUILD)/$(TOP)/route.odb
HANDOFF_TOP_fast_LAYOUT = $(FAST_BUILD)/$(TOP)/route
HANDOFF_TOP_fast_GDS = $(FAST_BUILD)/$(TOP)/final.gds
HANDOFF_TOP_fast_PART_VIEWS = $(FAST_BUILD)/$(PART)/views
HANDOFF_TOP_fast_BUILDER = make gds-top-fast

# sign-off run of each level and revision, whose parasitics are delivered and time the constraints
# $(call handoff_run,LEVEL,REVISION) with LEVEL as PART or TOP
handoff_run = $(BUILD)/signoff/$($(1))-$(2)
handoff_signoff_target = make signoff-$(if $(filter PART,$(1)),partition,top)$(if $(filter base,$(2)),,-$(2))
handoff_run_inputs = $(call handoff_run,$(1),$(2))/layout/final.odb $(call handoff_run,$(1),$(2))/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(1),$(2))/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef)

# $(call handoff_part_inputs,REVISION)
handoff_part_inputs = $(HANDOFF_PART_$(1)_ODB) $(addprefix $(HANDOFF_PART_$(1)_LAYOUT).,def gds v) \
  $(HANDOFF_PART_$(1)_VIEWS)/$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_$(1)_VIEWS)/$(PART)_$(corner).lib)

# $(call handoff_top_inputs,REVISION)
handoff_top_inputs = $(HANDOFF_TOP_$(1)_ODB) $(addprefix $(HANDOFF_TOP_$(1)_LAYOUT).,def v) $(HANDOFF_TOP_$(1)_GDS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_$(1)_PART_VIEWS)/$(PART)_$(corner).lib)

# $(call handoff_need,FILES,BUILDER)
handoff_need = for file in $(1); do \
    test -s $$file || { echo "handoff: $$file is missing; it is built by $(2)"; exit 1; }; \
  done

# $(call handoff_jobs,COMMANDS): runs the commands side by side and fails if any of them failed
handoff_jobs = pids=""; $(1) failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0

# libraries as sign-off read them: $(call handoff_signoff_libs,LEVEL,REVISION,CORNER)
handoff_signoff_libs = $(call HANDOFF_LIBS,$(2),$(3)) \
  $(if $(filter TOP,$(1)),$(TOP_MACRO_LIBS) $(HANDOFF_TOP_$(2)_PART_VIEWS)/$(PART)_$(3).lib,$(PART_MACRO_LIBS))

# $(call handoff_sdc,LEVEL,REVISION,MODE,CORNER,OUT,LOG): the mode's constraints as plain SDC, with
# the port budgets' reference register chosen as sign-off chose it at this corner
# The place-and-route program cannot open sign-off's database (ORD-0054), so these sessions run in
# OpenROAD.
handoff_sdc = { env LIBS='$(abspath $(call handoff_signoff_libs,$(1),$(2),$(4)))' \
  DATABASE=$(abspath $(call handoff_run,$(1),$(2)))/layout/final.odb \
  SPEF=$(abspath $(call handoff_run,$(1),$(2)))/parasitics/$(HANDOFF_SIGNOFF_$(4)).spef SDC=$(abspath $($(1)_SDC)) \
  SIGNOFF_MODE=$(3) CLOCK_PERIOD=$(HANDOFF_PERIOD_$(2)) OUT=$(abspath $(5)) \
  $(OPENROAD_SCRIPT) flow/handoff/sdc.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }; } & pids="$$pids $$!";

# $(call handoff_part_shift,REVISION,CORNER,SDC,LIBERTY,WORK): the partition's shift Liberty on the
# delivered parasitics and shift constraints of the corner
handoff_part_shift = { grep -v set_driving_cell $(3) > $(5)/views_shift_$(2).sdc && \
  env LIBS='$(abspath $(call HANDOFF_LIBS,$(1),$(2)) $(PART_MACRO_LIBS))' \
  DATABASE=$(abspath $(HANDOFF_PART_$(1)_ODB)) VIEWS_SDC=$(abspath $(5)/views_shift_$(2).sdc) \
  SPEF=$(abspath $(call handoff_run,PART,$(1)))/parasitics/$(HANDOFF_SIGNOFF_$(2)).spef \
  LIBERTY=$(abspath $(4)) $(PNR_SCRIPT) flow/handoff/partition_views.tcl \
  > $(5)/shift.$(2).log 2>&1 || { tail -20 $(5)/shift.$(2).log; exit 1; }; } & pids="$$pids $$!";

# $(call handoff_top_libs,REVISION,CORNER,MODE): the partitions are timed by their own view of the mode
handoff_top_libs = $(call HANDOFF_LIBS,$(1),$(2)) $(TOP_MACRO_LIBS) \
  $(if $(filter shift,$(3)),$(HANDOFF_WORK)/$(1)/$(TOP)/partition/$(PART)_shift_$(2).lib,\
  $(HANDOFF_TOP_$(1)_PART_VIEWS)/$(PART)_$(2).lib)

# $(call handoff_top_views,REVISION,CORNER,MODE): Liberty on the delivered parasitics and constraints
handoff_top_views = { grep -v set_driving_cell $(HANDOFF_DIR)/$(1)/$(TOP)/$(TOP)_$(3)_$(2).sdc \
    > $(HANDOFF_WORK)/$(1)/$(TOP)/views_$(3)_$(2).sdc && \
  env CORNER_NAME=$(2) SIGNOFF_MODE=$(3) LIBS='$(abspath $(call handoff_top_libs,$(1),$(2),$(3)))' \
  DATABASE=$(abspath $(HANDOFF_TOP_$(1)_ODB)) VIEWS_SDC=$(abspath $(HANDOFF_WORK)/$(1)/$(TOP)/views_$(3)_$(2).sdc) \
  SPEF=$(abspath $(HANDOFF_DIR)/$(1)/$(TOP)/$(TOP)_$(2).spef) VIEWS=$(abspath $(HANDOFF_DIR)/$(1)/$(TOP)) \
  $(PNR_SCRIPT) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/$(1)/$(TOP)/$(3).$(2).log 2>&1 || \
  { tail -20 $(HANDOFF_WORK)/$(1)/$(TOP)/$(3).$(2).log; exit 1; }; } & pids="$$pids $$!";

# $(call handoff_top_abstract,REVISION)
handoff_top_abstract = env DATABASE=$(abspath $(HANDOFF_TOP_$(1)_ODB)) WORK=$(abspath $(HANDOFF_WORK)/$(1)/$(TOP)) \
  LEF=$(abspath $(HANDOFF_DIR)/$(1)/$(TOP)/$(TOP).lef) $(PNR_SCRIPT) flow/handoff/top_abstract.tcl \
  > $(HANDOFF_WORK)/$(1)/$(TOP)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(TOP)/abstract.log; exit 1; }

# the technology LEF's one missing layer, which the top's outline needs
HANDOFF_OVERLAP_LEF := flow/handoff/overlap.lef

# $(call handoff_pins,LEVEL,REVISION)
handoff_pins = python3 scripts/pin_order.py --def $(HANDOFF_DIR)/$(2)/$($(1))/$($(1)).def \
  --out $(HANDOFF_DIR)/$(2)/$($(1))/$($(1))_pins.csv

# $(call handoff_records,LEVEL,REVISION,TARGET): the ECO rounds' records, of the ECO revision only
handoff_records = $(if $(filter eco,$(2)),$(call eco_records,$(1),$(3),$(HANDOFF_DIR)/$(2)/$($(1))/eco),true)

# $(call handoff_spares,LEVEL,REVISION): every spare cell with its place, and whether the metal fix took it
handoff_spares = python3 scripts/spare_map.py --def $(HANDOFF_DIR)/$(2)/$($(1))/$($(1)).def \
  --out $(HANDOFF_DIR)/$(2)/$($(1))/$($(1))_spares.csv

# $(call handoff_chains,LEVEL,REVISION): every scan chain of the delivered netlist in shift order,
# the top's through the partition's netlist of the same revision
handoff_chains = python3 scripts/scan_shift.py --level $(if $(filter TOP,$(1)),top,partition) \
  --netlist $(HANDOFF_DIR)/$(2)/$($(1))/$($(1)).v --package $(SCAN_PACKAGE) --cells '$(PLATFORM_DIR)/verilog/stdcell/*.v' \
  --macros macros/fakeregfile_32x46.v $(if $(filter TOP,$(1)),macros/fakeregfile_64x64.v \
  --partition $(HANDOFF_PART_$(2)_LAYOUT).v) --out $(HANDOFF_WORK)/$(2)/$($(1))/chains \
  > $(HANDOFF_WORK)/$(2)/$($(1))/chains.log 2>&1 || { cat $(HANDOFF_WORK)/$(2)/$($(1))/chains.log; exit 1; }; \
  cp $(HANDOFF_WORK)/$(2)/$($(1))/chains/chains.txt $(HANDOFF_DIR)/$(2)/$($(1))/$($(1))_chains.txt

handoff_sums = cd $(HANDOFF_DIR)/$(2)/$($(1)) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

HANDOFF_PART_TARGETS := $(addprefix handoff-partition-,$(HANDOFF_REVISIONS))
HANDOFF_TOP_TARGETS := $(addprefix handoff-top-,$(HANDOFF_REVISIONS))

.PHONY: $(HANDOFF_PART_TARGETS) $(HANDOFF_TOP_TARGETS)

$(HANDOFF_PART_TARGETS) $(HANDOFF_TOP_TARGETS): PNR_THREADS = 1

$(HANDOFF_PART_TARGETS): handoff-partition-%: $(HANDOFF_EDITED_LIBS)
	@$(call handoff_need,$(call handoff_part_inputs,$*),$(HANDOFF_PART_$*_BUILDER))
	@$(call handoff_need,$(call handoff_run_inputs,PART,$*),$(call handoff_signoff_target,PART,$*))
	rm -rf $(HANDOFF_DIR)/$*/$(PART) $(HANDOFF_WORK)/$*/$(PART)
	mkdir -p $(HANDOFF_DIR)/$*/$(PART) $(HANDOFF_WORK)/$*/$(PART)
	@$(call handoff_records,PART,$*,$@)
	cp $(HANDOFF_PART_$*_ODB) $(HANDOFF_DIR)/$*/$(PART)/$(PART).odb
	for kind in def gds v; do cp $(HANDOFF_PART_$*_LAYOUT).$$kind $(HANDOFF_DIR)/$*/$(PART)/$(PART).$$kind; done
	cp $(HANDOFF_PART_$*_VIEWS)/$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_PART_$*_VIEWS)/$(PART)_$(corner).lib) $(HANDOFF_DIR)/$*/$(PART)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_run,PART,$*)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef \
	  $(HANDOFF_DIR)/$*/$(PART)/$(PART)_$(corner).spef;)
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_jobs,$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc,PART,$*,$(mode),$(corner),$(HANDOFF_DIR)/$*/$(PART)/$(PART)_$(mode)_$(corner).sdc,\
	  $(HANDOFF_WORK)/$*/$(PART)/$(mode).$(corner).sdc.log))) &&) true
	@$(call handoff_jobs,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_part_shift,$*,$(corner),\
	  $(HANDOFF_DIR)/$*/$(PART)/$(PART)_shift_$(corner).sdc,$(HANDOFF_DIR)/$*/$(PART)/$(PART)_shift_$(corner).lib,\
	  $(HANDOFF_WORK)/$*/$(PART))))
	@$(call handoff_pins,PART,$*)
	@$(call handoff_spares,PART,$*)
	@$(call handoff_chains,PART,$*)
	@$(call handoff_sums,PART,$*)

# The top's shift views need the partition's shift views of the same revision, which are written
# again in the top's work folder, so that each target stands alone.
$(HANDOFF_TOP_TARGETS): handoff-top-%: $(HANDOFF_EDITED_LIBS)
	@$(call handoff_need,$(call handoff_top_inputs,$*),$(HANDOFF_TOP_$*_BUILDER))
	@$(call handoff_need,$(HANDOFF_PART_$*_ODB),$(HANDOFF_PART_$*_BUILDER))
	@$(call handoff_need,$(call handoff_run_inputs,PART,$*),$(call handoff_signoff_target,PART,$*))
	@$(call handoff_need,$(call handoff_run_inputs,TOP,$*),$(call handoff_signoff_target,TOP,$*))
	rm -rf $(HANDOFF_DIR)/$*/$(TOP) $(HANDOFF_WORK)/$*/$(TOP)
	mkdir -p $(HANDOFF_DIR)/$*/$(TOP) $(HANDOFF_WORK)/$*/$(TOP)/partition
	@$(call handoff_records,TOP,$*,$@)
	cp $(HANDOFF_TOP_$*_ODB) $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).odb
	for kind in def v; do cp $(HANDOFF_TOP_$*_LAYOUT).$$kind $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).$$kind; done
	cp $(HANDOFF_TOP_$*_GDS) $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).gds
	cp $(HANDOFF_OVERLAP_LEF) $(HANDOFF_DIR)/$*/$(TOP)/$(TOP)_overlap.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_run,TOP,$*)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef \
	  $(HANDOFF_DIR)/$*/$(TOP)/$(TOP)_$(corner).spef;)
	@$(call handoff_jobs,$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc,PART,$*,shift,$(corner),$(HANDOFF_WORK)/$*/$(TOP)/partition/$(PART)_shift_$(corner).sdc,\
	  $(HANDOFF_WORK)/$*/$(TOP)/partition/shift.$(corner).sdc.log)))
	@$(call handoff_jobs,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_part_shift,$*,$(corner),\
	  $(HANDOFF_WORK)/$*/$(TOP)/partition/$(PART)_shift_$(corner).sdc,\
	  $(HANDOFF_WORK)/$*/$(TOP)/partition/$(PART)_shift_$(corner).lib,$(HANDOFF_WORK)/$*/$(TOP)/partition)))
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_jobs,$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc,TOP,$*,$(mode),$(corner),$(HANDOFF_DIR)/$*/$(TOP)/$(TOP)_$(mode)_$(corner).sdc,\
	  $(HANDOFF_WORK)/$*/$(TOP)/$(mode).$(corner).sdc.log))) &&) true
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_jobs,$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_top_views,$*,$(corner),$(mode)))) &&) true
	@$(call handoff_top_abstract,$*)
	@$(call handoff_log,$(call handoff_abstract_check,$(HANDOFF_DIR)/$*/$(TOP)/$(TOP).lef,\
	  $(HANDOFF_DIR)/$*/$(TOP)/$(TOP)_overlap.lef,$(HANDOFF_WORK)/$*/$(TOP)/abstract_check),\
	  $(HANDOFF_WORK)/$*/$(TOP)/abstract_check.log)
	@$(call handoff_pins,TOP,$*)
	@$(call handoff_spares,TOP,$*)
	@$(call handoff_chains,TOP,$*)
	@$(call handoff_sums,TOP,$*)

# $(call handoff_log,COMMAND,LOG): runs, keeps the log and shows it
handoff_log = ( $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status )

# $(call handoff_abstract_check,LEF,OVERLAP LEF,WORK): the top's abstract in a small chip floorplan,
# with a stand-in block in the link engine's quarter, on the kit's technology with the delivered
# layer and then on the kit's alone
handoff_abstract_check = python3 scripts/check_top_abstract.py --abstract $(1) --macro $(TOP) \
  --tech $(firstword $(CELL_LEFS)) --overlap $(2) $(addprefix --lef ,$(wordlist 2,$(words $(CELL_LEFS)),$(CELL_LEFS))) \
  --work $(3) --openroad '$(OPENROAD_SCRIPT)'

# the integration notes' list of files against every hand-off folder
HANDOFF_NOTES ?= doc/integration.rst
HANDOFF_LIST_CHECK = python3 scripts/check_handoff_list.py --notes $(HANDOFF_NOTES) --handoff $(HANDOFF_DIR) \
  --records $(ECO_RECORDS) --level Partition=$(PART) --level Top=$(TOP) --ignore $(notdir $(HANDOFF_WORK))

HANDOFF_ABSTRACTS ?= $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/$(TOP)/$(TOP).lef)

.PHONY: check-handoff-list check-top-abstract

check-handoff-list:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_log,$(HANDOFF_LIST_CHECK),$(HANDOFF_WORK)/handoff_list.log)

# every abstract is checked with the layer delivered beside it, and the target fails if any of
# them failed
check-top-abstract:
	@mkdir -p $(HANDOFF_WORK)/abstract_check
	@failed=""; count=0; \
	for lef in $(HANDOFF_ABSTRACTS); do \
	  count=$$((count + 1)); \
	  $(call handoff_log,$(call handoff_abstract_check,$$lef,$$(dirname $$lef)/$(TOP)_overlap.lef,\
	    $(HANDOFF_WORK)/abstract_check/$$count),$(HANDOFF_WORK)/abstract_check/$$count.log) || failed="$$failed $$lef"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-top-abstract: failed:$$failed"; exit 1; fi

# delivered timing against sign-off
# Each level is timed again from the files of its folder alone (netlist, parasitics, constraints of
# the mode and corner) with the cells' Liberty and, at the top, the partition's delivered views of
# the same revision. The worst setup and hold must be those of the sign-off run's report within
# 1 ps. OpenROAD runs these sessions because it is the timer of sign-off. The place-and-route
# program passes the clock through the clock gates in shift where OpenROAD does not.
HANDOFF_TIMING_DIR := $(HANDOFF_WORK)/timing
HANDOFF_TIMING_CORNERS := slow fast
HANDOFF_TIMING_TOLERANCE := 1.0
HANDOFF_TIMING_LEVELS ?= PART TOP

# $(call handoff_timing_libs,LEVEL,REVISION,MODE,CORNER)
handoff_timing_libs = $(call HANDOFF_LIBS,$(2),$(4)) $(if $(filter TOP,$(1)),$(TOP_MACRO_LIBS) \
  $(HANDOFF_DIR)/$(2)/$(PART)/$(PART)_$(if $(filter shift,$(3)),shift_)$(4).lib,$(PART_MACRO_LIBS))
handoff_timing_lefs = $(if $(filter TOP,$(1)),$(filter-out %/$(PART).lef,$(TOP_LEFS)) \
  $(HANDOFF_DIR)/$(2)/$(PART)/$(PART).lef,$(PART_LEFS))

# $(call handoff_retime,LEVEL,REVISION,MODE,CORNER,SDC,LOG)
handoff_retime = { env LEVEL=$($(1)) LEFS='$(abspath $(call handoff_timing_lefs,$(1),$(2)))' \
  LIBS='$(abspath $(call handoff_timing_libs,$(1),$(2),$(3),$(4)))' \
  NETLIST=$(abspath $(HANDOFF_DIR)/$(2)/$($(1))/$($(1)).v) SPEF=$(abspath $(HANDOFF_DIR)/$(2)/$($(1))/$($(1))_$(4).spef) \
  SDC=$(abspath $(5)) timeout 1800 $(OPENROAD_SCRIPT) flow/handoff/retime.tcl > $(6) 2>&1; \
  echo "exit $$?" >> $(6); } & pids="$$pids $$!";

# $(call handoff_timing_compare,LEVEL,REVISION,FOLDER)
handoff_timing_compare = python3 scripts/check_handoff_timing.py \
  --report $(call handoff_run,$(1),$(2))/report.json --tolerance $(HANDOFF_TIMING_TOLERANCE) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  --session $(mode).$(HANDOFF_SIGNOFF_$(corner))=$(3)/$(mode).$(corner).log))

# $(call handoff_timing_level,LEVEL,REVISION): four sessions side by side, then the comparison
handoff_timing_level = mkdir -p $(HANDOFF_TIMING_DIR)/$(2)/$($(1)) && \
  $(call handoff_jobs,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  $(call handoff_retime,$(1),$(2),$(mode),$(corner),$(HANDOFF_DIR)/$(2)/$($(1))/$($(1))_$(mode)_$(corner).sdc,\
  $(HANDOFF_TIMING_DIR)/$(2)/$($(1))/$(mode).$(corner).log)))); \
  $(call handoff_timing_compare,$(1),$(2),$(HANDOFF_TIMING_DIR)/$(2)/$($(1)))

.PHONY: check-handoff-timing check-handoff-timing-selftest
check-handoff-timing check-handoff-timing-selftest: PNR_THREADS = 1

check-handoff-timing: $(HANDOFF_EDITED_LIBS)
	@failed=""; \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_TIMING_LEVELS),\
	  echo "== $($(level)) $(revision)"; \
	  ( $(call handoff_timing_level,$(level),$(revision)) ) || failed="$$failed $($(level))-$(revision)";)) \
	if [ -n "$$failed" ]; then echo "check-handoff-timing: failed:$$failed"; exit 1; fi; \
	echo "check-handoff-timing: every level and revision agrees with sign-off"

# The check must fail on the partition's slow constraints with the reference register of the fast
# corner, which sign-off did not time the slow corner from.
HANDOFF_SELFTEST_DIR := $(HANDOFF_TIMING_DIR)/selftest
HANDOFF_SELFTEST_SDC := $(HANDOFF_DIR)/base/$(PART)/$(PART)_func_slow.sdc

check-handoff-timing-selftest: $(HANDOFF_EDITED_LIBS)
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	@slow=$$(grep -o -m1 -- '-reference_pin \[get_pins {[^}]*}\]' $(HANDOFF_SELFTEST_SDC)); \
	fast=$$(grep -o -m1 -- '-reference_pin \[get_pins {[^}]*}\]' $(HANDOFF_SELFTEST_SDC:_slow.sdc=_fast.sdc)); \
	test -n "$$slow" -a -n "$$fast" -a "$$slow" != "$$fast" || \
	  { echo "check-handoff-timing-selftest: no two references in $(HANDOFF_SELFTEST_SDC) and its fast twin"; exit 1; }; \
	echo "reference at slow: $$slow"; echo "wrong reference: $$fast"; \
	python3 -c 'import sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
	  $(HANDOFF_SELFTEST_SDC) $(HANDOFF_SELFTEST_DIR)/wrong_reference.sdc "$$slow" "$$fast"
	@$(call handoff_jobs,$(call handoff_retime,PART,base,func,slow,$(HANDOFF_SELFTEST_DIR)/wrong_reference.sdc,\
	  $(HANDOFF_SELFTEST_DIR)/func.slow.log)) || true
	@if python3 scripts/check_handoff_timing.py --report $(call handoff_run,PART,base)/report.json \
	  --tolerance $(HANDOFF_TIMING_TOLERANCE) --session func.SS=$(HANDOFF_SELFTEST_DIR)/func.slow.log \
	  > $(HANDOFF_SELFTEST_DIR)/compare.log 2>&1; then cat $(HANDOFF_SELFTEST_DIR)/compare.log; \
	  echo "check-handoff-timing-selftest: passed with the wrong reference"; exit 1; fi; \
	cat $(HANDOFF_SELFTEST_DIR)/compare.log; \
	grep -q '^fault: func SS: worst .* differs' $(HANDOFF_SELFTEST_DIR)/compare.log || \
	  { echo "check-handoff-timing-selftest: the wrong reference failed, but not on its figures"; exit 1; }
	@echo "check-handoff-timing-selftest: the wrong reference failed"

# every scan port of every shift view has its arcs, against the pins of the func view of the corner
SHIFT_VIEWS_DIR := $(HANDOFF_WORK)/shift_views

.PHONY: check-shift-views check-shift-views-selftest
check-shift-views:
	@mkdir -p $(SHIFT_VIEWS_DIR)
	@$(call handoff_log,python3 scripts/check_shift_views.py $(foreach revision,$(HANDOFF_REVISIONS),\
	  $(foreach level,$(PART) $(TOP),$(foreach corner,$(HANDOFF_CORNERS),\
	  --view $(HANDOFF_DIR)/$(revision)/$(level)/$(level)_shift_$(corner).lib=$(HANDOFF_DIR)/$(revision)/$(level)/$(level)_$(corner).lib))),\
	  $(SHIFT_VIEWS_DIR)/check.log)

# The bad view is the partition's slow shift view written by OpenROAD from the kit's own sequential
# libraries, which loses the chains whose ends sit behind a clock gate.
check-shift-views-selftest: PNR_THREADS = 2
check-shift-views-selftest:
	@mkdir -p $(SHIFT_VIEWS_DIR)/selftest
	@$(call handoff_need,$(HANDOFF_DIR)/base/$(PART)/$(PART)_shift_slow.sdc $(call handoff_run_inputs,PART,base),make handoff-partition-base)
	@grep -v set_driving_cell $(HANDOFF_DIR)/base/$(PART)/$(PART)_shift_slow.sdc > $(SHIFT_VIEWS_DIR)/selftest/views.sdc
	@env LIBS='$(HANDOFF_CELLS_base_slow) $(PART_MACRO_LIBS)' DATABASE=$(abspath $(call handoff_run,PART,base))/layout/final.odb \
	  VIEWS_SDC=$(abspath $(SHIFT_VIEWS_DIR)/selftest/views.sdc) \
	  SPEF=$(abspath $(call handoff_run,PART,base))/parasitics/SS.spef \
	  LIBERTY=$(abspath $(SHIFT_VIEWS_DIR)/selftest/$(PART)_shift_slow.lib) \
	  $(OPENROAD_SCRIPT) flow/handoff/partition_views.tcl > $(SHIFT_VIEWS_DIR)/selftest/view.log 2>&1 || \
	  { tail -20 $(SHIFT_VIEWS_DIR)/selftest/view.log; exit 1; }
	@if python3 scripts/check_shift_views.py \
	  --view $(SHIFT_VIEWS_DIR)/selftest/$(PART)_shift_slow.lib=$(HANDOFF_DIR)/base/$(PART)/$(PART)_slow.lib \
	  > $(SHIFT_VIEWS_DIR)/selftest/check.log 2>&1; then cat $(SHIFT_VIEWS_DIR)/selftest/check.log; \
	  echo "check-shift-views-selftest: passed a view from the kit's sequential libraries"; exit 1; fi; \
	cat $(SHIFT_VIEWS_DIR)/selftest/check.log; \
	grep -q '^fault: .*scan_in\[' $(SHIFT_VIEWS_DIR)/selftest/check.log || \
	  { echo "check-shift-views-selftest: the bad view failed, but not on a scan_in"; exit 1; }
	@echo "check-shift-views-selftest: the bad view failed"

# make handoff writes the folders of every revision in HANDOFF_REVISIONS, then runs every check on
# them; each check runs, and the target fails if any of them failed
HANDOFF_CHECKS = check-handoff-list check-shift-views check-shift-views-selftest check-handoff-timing \
  check-handoff-timing-selftest

.PHONY: handoff
handoff: $(HANDOFF_PART_TARGETS) $(HANDOFF_TOP_TARGETS)
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	  echo "== make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make handoff: failed:$$failed"; exit 1; fi
