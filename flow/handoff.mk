# delivery of each level's base and ECO revisions, from the results as they stand
# Nothing here is a prerequisite of a built file, so a handoff never starts the layout flow or the
# ECO rounds. A missing result stops it with the target that builds it.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

# cell libraries of each revision and corner
HANDOFF_CELLS_base_slow = $(SLOW_CELL_LIBS)
HANDOFF_CELLS_base_fast = $(FAST_CELL_LIBS)
HANDOFF_CELLS_base_typical = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
HANDOFF_CELLS_eco_slow = $(ECO_SLOW_CELL_LIBS)
HANDOFF_CELLS_eco_fast = $(ECO_FAST_CELL_LIBS)
HANDOFF_CELLS_eco_typical = $(ECO_TYPICAL_CELL_LIBS)

HANDOFF_PERIOD_base = $(CLOCK_PERIOD)
HANDOFF_PERIOD_eco = $(ECO_PERIOD)

# partition
HANDOFF_PART_base_ODB = $(PART_RESULTS)/6_final.odb
HANDOFF_PART_base_LAYOUT = $(PART_DIR)/final
HANDOFF_PART_base_VIEWS = $(PART_DIR)/views
HANDOFF_PART_base_BUILDER = make gds-partition views-partition
HANDOFF_PART_eco_ODB = $(PART_ECO)/final.odb
HANDOFF_PART_eco_LAYOUT = $(PART_ECO)/final
HANDOFF_PART_eco_VIEWS = $(PART_ECO)/views
HANDOFF_PART_eco_BUILDER = make eco-partition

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

# $(call handoff_part_inputs,REVISION)
handoff_part_inputs = $(HANDOFF_PART_$(1)_ODB) $(addprefix $(HANDOFF_PART_$(1)_LAYOUT).,def gds v) \
  $(HANDOFF_PART_$(1)_VIEWS)/$(PART).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_PART_$(1)_VIEWS)/$(PART)_$(corner).,lib spef))

# $(call handoff_top_inputs,REVISION)
handoff_top_inputs = $(HANDOFF_TOP_$(1)_ODB) $(addprefix $(HANDOFF_TOP_$(1)_LAYOUT).,def v) $(HANDOFF_TOP_$(1)_GDS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_$(1)_PART_VIEWS)/$(PART)_$(corner).lib)

# $(call handoff_need,FILES,BUILDER)
handoff_need = for file in $(1); do \
    test -s $$file || { echo "handoff: $$file is missing; it is built by $(2)"; exit 1; }; \
  done

# $(call handoff_sdc,LEVEL,REVISION,MODE,LIBERTY FILES): the mode's constraints as plain SDC
handoff_sdc = env LIBS='$(4)' DATABASE=$(abspath $(HANDOFF_$(1)_$(2)_ODB)) SDC=$(abspath $($(1)_SDC)) \
  SIGNOFF_MODE=$(3) CLOCK_PERIOD=$(HANDOFF_PERIOD_$(2)) OUT=$(abspath $(HANDOFF_DIR)/$(2)/$($(1))/$($(1))_$(3).sdc) \
  $(PNR_SCRIPT) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/$(2)/$($(1))/$(3).sdc.log 2>&1 || \
  { tail -20 $(HANDOFF_WORK)/$(2)/$($(1))/$(3).sdc.log; exit 1; }

# $(call handoff_part_shift,REVISION,CORNER,FOLDER,WORK): the partition's shift Liberty, on the
# parasitics of its func views of the same corner
handoff_part_shift = env CORNER_NAME=$(2) SIGNOFF_MODE=shift LIBS='$(HANDOFF_CELLS_$(1)_$(2)) $(PART_MACRO_LIBS)' \
  DATABASE=$(abspath $(HANDOFF_PART_$(1)_ODB)) VIEWS_SDC=$(abspath $(4)/views.sdc) \
  SPEF=$(abspath $(HANDOFF_PART_$(1)_VIEWS)/$(PART)_$(2).spef) CLOCK_PERIOD=$(HANDOFF_PERIOD_$(1)) \
  LIBERTY=$(abspath $(3)/$(PART)_shift_$(2).lib) $(PNR_SCRIPT) flow/handoff/partition_views.tcl \
  > $(4)/shift.$(2).log 2>&1 || { tail -20 $(4)/shift.$(2).log; exit 1; }

# $(call handoff_top_libs,REVISION,CORNER,MODE): the partitions are timed by their own view of the mode
handoff_top_libs = $(HANDOFF_CELLS_$(1)_$(2)) $(TOP_MACRO_LIBS) \
  $(if $(filter shift,$(3)),$(HANDOFF_WORK)/$(1)/$(TOP)/partition/$(PART)_shift_$(2).lib,\
  $(HANDOFF_TOP_$(1)_PART_VIEWS)/$(PART)_$(2).lib)

# $(call handoff_top_views,REVISION,CORNER,MODE): Liberty, and in func the SPEF
handoff_top_views = env CORNER_NAME=$(2) SIGNOFF_MODE=$(3) LIBS='$(call handoff_top_libs,$(1),$(2),$(3))' \
  DATABASE=$(abspath $(HANDOFF_TOP_$(1)_ODB)) VIEWS_SDC=$(abspath $(HANDOFF_WORK)/$(1)/$(TOP)/views.sdc) \
  CLOCK_PERIOD=$(HANDOFF_PERIOD_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEWS=$(abspath $(HANDOFF_DIR)/$(1)/$(TOP)) $(PNR_SCRIPT) flow/handoff/top_views.tcl \
  > $(HANDOFF_WORK)/$(1)/$(TOP)/$(3).$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(TOP)/$(3).$(2).log; exit 1; }

# $(call handoff_top_abstract,REVISION)
handoff_top_abstract = env DATABASE=$(abspath $(HANDOFF_TOP_$(1)_ODB)) WORK=$(abspath $(HANDOFF_WORK)/$(1)/$(TOP)) \
  LEF=$(abspath $(HANDOFF_DIR)/$(1)/$(TOP)/$(TOP).lef) $(PNR_SCRIPT) flow/handoff/top_abstract.tcl \
  > $(HANDOFF_WORK)/$(1)/$(TOP)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(TOP)/abstract.log; exit 1; }

# $(call handoff_pins,LEVEL,REVISION)
handoff_pins = python3 scripts/pin_order.py --def $(HANDOFF_DIR)/$(2)/$($(1))/$($(1)).def \
  --out $(HANDOFF_DIR)/$(2)/$($(1))/$($(1))_pins.csv

# $(call handoff_records,LEVEL,REVISION,TARGET): the ECO rounds' records, of the ECO revision only
handoff_records = $(if $(filter eco,$(2)),$(call eco_records,$(1),$(3),$(HANDOFF_DIR)/$(2)/$($(1))/eco),true)

handoff_sums = cd $(HANDOFF_DIR)/$(2)/$($(1)) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

.PHONY: handoff-partition-base handoff-partition-eco handoff-top-base handoff-top-eco

handoff-partition-base handoff-partition-eco: handoff-partition-%:
	@$(call handoff_need,$(call handoff_part_inputs,$*),$(HANDOFF_PART_$*_BUILDER))
	rm -rf $(HANDOFF_DIR)/$*/$(PART) $(HANDOFF_WORK)/$*/$(PART)
	mkdir -p $(HANDOFF_DIR)/$*/$(PART) $(HANDOFF_WORK)/$*/$(PART)
	@$(call handoff_records,PART,$*,$@)
	cp $(HANDOFF_PART_$*_ODB) $(HANDOFF_DIR)/$*/$(PART)/$(PART).odb
	for kind in def gds v; do cp $(HANDOFF_PART_$*_LAYOUT).$$kind $(HANDOFF_DIR)/$*/$(PART)/$(PART).$$kind; done
	cp $(HANDOFF_PART_$*_VIEWS)/$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),\
	  $(addprefix $(HANDOFF_PART_$*_VIEWS)/$(PART)_$(corner).,lib spef)) $(HANDOFF_DIR)/$*/$(PART)/
	grep -v set_driving_cell $(PART_SDC) > $(HANDOFF_WORK)/$*/$(PART)/views.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_part_shift,$*,$(corner),$(HANDOFF_DIR)/$*/$(PART),$(HANDOFF_WORK)/$*/$(PART)) &&) true
	@$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc,PART,$*,$(mode),$(HANDOFF_CELLS_$*_slow) $(PART_MACRO_LIBS)) &&) true
	@$(call handoff_pins,PART,$*)
	@$(call handoff_sums,PART,$*)

# The top's shift views need the partition's shift views of the same revision, which are written
# again in the top's work folder, so that each target stands alone.
handoff-top-base handoff-top-eco: handoff-top-%:
	@$(call handoff_need,$(call handoff_top_inputs,$*),$(HANDOFF_TOP_$*_BUILDER))
	@$(call handoff_need,$(HANDOFF_PART_$*_ODB) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_$*_VIEWS)/$(PART)_$(corner).spef),$(HANDOFF_PART_$*_BUILDER))
	rm -rf $(HANDOFF_DIR)/$*/$(TOP) $(HANDOFF_WORK)/$*/$(TOP)
	mkdir -p $(HANDOFF_DIR)/$*/$(TOP) $(HANDOFF_WORK)/$*/$(TOP)/partition
	@$(call handoff_records,TOP,$*,$@)
	cp $(HANDOFF_TOP_$*_ODB) $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).odb
	for kind in def v; do cp $(HANDOFF_TOP_$*_LAYOUT).$$kind $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).$$kind; done
	cp $(HANDOFF_TOP_$*_GDS) $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).gds
	grep -v set_driving_cell $(TOP_SDC) > $(HANDOFF_WORK)/$*/$(TOP)/views.sdc
	grep -v set_driving_cell $(PART_SDC) > $(HANDOFF_WORK)/$*/$(TOP)/partition/views.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_part_shift,$*,$(corner),\
	  $(HANDOFF_WORK)/$*/$(TOP)/partition,$(HANDOFF_WORK)/$*/$(TOP)/partition) &&) true
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_top_views,$*,$(corner),$(mode)) &&)) true
	@$(call handoff_top_abstract,$*)
	@$(call handoff_log,$(call handoff_abstract_check,$(HANDOFF_DIR)/$*/$(TOP)/$(TOP).lef,\
	  $(HANDOFF_WORK)/$*/$(TOP)/abstract_check),$(HANDOFF_WORK)/$*/$(TOP)/abstract_check.log)
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,TOP,$*,$(mode),$(call handoff_top_libs,$*,slow,func)) &&) true
	@$(call handoff_pins,TOP,$*)
	@$(call handoff_sums,TOP,$*)

# $(call handoff_log,COMMAND,LOG): runs, keeps the log and shows it
handoff_log = ( $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status )

# $(call handoff_abstract_check,LEF,WORK): the top's abstract in a small chip floorplan, with a
# stand-in block in the link engine's quarter
handoff_abstract_check = python3 scripts/check_top_abstract.py --abstract $(1) --macro $(TOP) \
  --tech $(firstword $(CELL_LEFS)) $(addprefix --lef ,$(wordlist 2,$(words $(CELL_LEFS)),$(CELL_LEFS))) \
  --work $(2) --openroad '$(OPENROAD_SCRIPT)'

# the integration notes' list of files against every hand-off folder
HANDOFF_NOTES ?= doc/integration.rst
HANDOFF_LIST_CHECK = python3 scripts/check_handoff_list.py --notes $(HANDOFF_NOTES) --handoff $(HANDOFF_DIR) \
  --records $(ECO_RECORDS) --level Partition=$(PART) --level Top=$(TOP) --ignore $(notdir $(HANDOFF_WORK))

HANDOFF_ABSTRACTS ?= $(foreach revision,base eco,$(HANDOFF_DIR)/$(revision)/$(TOP)/$(TOP).lef)

.PHONY: check-handoff-list check-top-abstract

check-handoff-list:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_log,$(HANDOFF_LIST_CHECK),$(HANDOFF_WORK)/handoff_list.log)

# every abstract is checked, and the target fails if any of them failed
check-top-abstract:
	@mkdir -p $(HANDOFF_WORK)/abstract_check
	@failed=""; count=0; \
	for lef in $(HANDOFF_ABSTRACTS); do \
	  count=$$((count + 1)); \
	  $(call handoff_log,$(call handoff_abstract_check,$$lef,$(HANDOFF_WORK)/abstract_check/$$count),\
	    $(HANDOFF_WORK)/abstract_check/$$count.log) || failed="$$failed $$lef"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-top-abstract: failed:$$failed"; exit 1; fi

# make handoff ends with the list check, once all four folders are written
handoff:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_log,$(HANDOFF_LIST_CHECK),$(HANDOFF_WORK)/handoff_list.log)
