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

# $(call handoff_top_libs,REVISION,CORNER)
handoff_top_libs = $(HANDOFF_CELLS_$(1)_$(2)) $(TOP_MACRO_LIBS) $(HANDOFF_TOP_$(1)_PART_VIEWS)/$(PART)_$(2).lib

# $(call handoff_top_views,REVISION,CORNER): SPEF, Liberty and, at the slow corner, the LEF
handoff_top_views = env CORNER_NAME=$(2) LIBS='$(call handoff_top_libs,$(1),$(2))' \
  DATABASE=$(abspath $(HANDOFF_TOP_$(1)_ODB)) VIEWS_SDC=$(abspath $(HANDOFF_WORK)/$(1)/$(TOP)/views.sdc) \
  SIGNOFF_MODE=func CLOCK_PERIOD=$(HANDOFF_PERIOD_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEWS=$(abspath $(HANDOFF_DIR)/$(1)/$(TOP)) $(PNR_SCRIPT) flow/handoff/top_views.tcl \
  > $(HANDOFF_WORK)/$(1)/$(TOP)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(TOP)/$(2).log; exit 1; }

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
	@$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc,PART,$*,$(mode),$(HANDOFF_CELLS_$*_slow) $(PART_MACRO_LIBS)) &&) true
	@$(call handoff_pins,PART,$*)
	@$(call handoff_sums,PART,$*)

handoff-top-base handoff-top-eco: handoff-top-%:
	@$(call handoff_need,$(call handoff_top_inputs,$*),$(HANDOFF_TOP_$*_BUILDER))
	rm -rf $(HANDOFF_DIR)/$*/$(TOP) $(HANDOFF_WORK)/$*/$(TOP)
	mkdir -p $(HANDOFF_DIR)/$*/$(TOP) $(HANDOFF_WORK)/$*/$(TOP)
	@$(call handoff_records,TOP,$*,$@)
	cp $(HANDOFF_TOP_$*_ODB) $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).odb
	for kind in def v; do cp $(HANDOFF_TOP_$*_LAYOUT).$$kind $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).$$kind; done
	cp $(HANDOFF_TOP_$*_GDS) $(HANDOFF_DIR)/$*/$(TOP)/$(TOP).gds
	grep -v set_driving_cell $(TOP_SDC) > $(HANDOFF_WORK)/$*/$(TOP)/views.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_views,$*,$(corner)) &&) true
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,TOP,$*,$(mode),$(call handoff_top_libs,$*,slow)) &&) true
	@$(call handoff_pins,TOP,$*)
	@$(call handoff_sums,TOP,$*)
