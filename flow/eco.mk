# timing ECO rounds on each level's routed base, at the faster clock of the next stepping

ECO_PERIOD ?= 952
# rounds of each level
PART_ROUNDS ?= 1
TOP_ROUNDS ?= 1
ECO_SHARE ?= 3
ECO_SLVT_SHARE ?= 25
# repair aims 5 ps past zero, since the new wires of changed cells are estimates until the route
ECO_SETUP_MARGIN ?= 5

# SLVT joins the two threshold voltages of the base flows
ECO_SLOW_CELL_LIBS = $(SLOW_CELL_LIBS) \
  $(foreach lib,$(SLOW_CELL_LIBS),$(if $(findstring _LVT_,$(lib)),$(subst _LVT_,_SLVT_,$(lib))))
ECO_FAST_CELL_LIBS = $(subst _SS_,_FF_,$(ECO_SLOW_CELL_LIBS))
ECO_TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(ECO_SLOW_CELL_LIBS))
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_ROUND_LIST = $(shell seq 1 $(if $(filter PART,$(1)),$(PART_ROUNDS),$(TOP_ROUNDS)))

# partition
# The base database is named by absolute path, so that make takes it as it stands and never
# starts the base flow from here.
PART_ECO := $(PART_DIR)/eco
PART_ECO_BASE ?= $(abspath $(PART_RESULTS)/6_final.odb)
PART_ECO_SCRIPT := flow/ddu_partition/eco.tcl
PART_ECO_SLOW_LIBS = $(ECO_SLOW_CELL_LIBS) $(PART_MACRO_LIBS)
PART_ECO_FAST_LIBS = $(ECO_FAST_CELL_LIBS) $(PART_MACRO_LIBS)
PART_ECO_INPUTS = $(PART_SDC)

$(PART_ECO)/%: THREADS = 4
$(PART_ECO)/%: PNR_THREADS = 4

# top, on the partition's ECO views and GDS as they stand
TOP_ECO := $(TOP_DIR)/eco
TOP_ECO_BASE ?= $(abspath $(TOP_DIR)/route.odb)
TOP_ECO_SCRIPT := flow/ddu_top/eco.tcl
TOP_ECO_PART_VIEWS ?= $(abspath $(PART_ECO)/views)
TOP_ECO_PART_GDS ?= $(abspath $(PART_ECO)/final.gds)
TOP_ECO_SLOW_LIBS = $(ECO_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_ECO_PART_VIEWS)/$(PART)_slow.lib
TOP_ECO_FAST_LIBS = $(ECO_FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_ECO_PART_VIEWS)/$(PART)_fast.lib
TOP_ECO_INPUTS = $(TOP_SDC) $(TOP_ECO_PART_VIEWS)/$(PART)_slow.lib $(TOP_ECO_PART_VIEWS)/$(PART)_fast.lib

# $(call eco_round,LEVEL,ROUND), LEVEL being PART or TOP
eco_round = env PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PERIOD=$(ECO_PERIOD) ROUND=$(2) \
  DATABASE=$(abspath $($(1)_ECO)/round$(shell expr $(2) - 1).odb) OUTPUT=$(abspath $($(1)_ECO)/round$(2).odb) \
  REPORT=$(abspath $($(1)_ECO)/round$(2).txt) BASE_CELLS=$(abspath $($(1)_ECO)/base.cells) \
  SDC=$(abspath $($(1)_SDC)) SLOW_LIBS='$($(1)_ECO_SLOW_LIBS)' FAST_LIBS='$($(1)_ECO_FAST_LIBS)' \
  ECO_LEFS='$(ECO_LEFS)' ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_SHARE=$(ECO_SHARE) ECO_SLVT_SHARE=$(ECO_SLVT_SHARE) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  $(PNR_SCRIPT) $($(1)_ECO_SCRIPT) > $($(1)_ECO)/round$(2).log 2>&1 || (tail -30 $($(1)_ECO)/round$(2).log; exit 1)

# round N starts from round N - 1, and round 0 is the frozen base
define eco_round_rule
$$($(1)_ECO)/round$(2).odb: $$($(1)_ECO)/round$(shell expr $(2) - 1).odb $$($(1)_ECO_SCRIPT) flow/common/eco.tcl \
    $$($(1)_ECO_INPUTS)
	$$(call eco_round,$(1),$(2))
endef
$(foreach level,PART TOP,$(foreach round,$(call ECO_ROUND_LIST,$(level)),$(eval $(call eco_round_rule,$(level),$(round)))))

# $(call eco_gds,LEVEL,TOP,DEF,GDS,OTHER GDS)
eco_gds = env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(2) -rd in_def=$(abspath $(3)) \
  -rd in_files='$(ECO_CELL_GDS) $(5)' -rd seal_file= -rd layer_map= -rd out_file=$(abspath $(4)) \
  -rd tech_file=$(abspath $($(1)_ECO)/klayout.lyt) -r $(FLOW_HOME)/util/def2stream.py > $(basename $(4)).gds.log 2>&1

.PHONY: eco-partition eco-top

eco-partition: $(PART_ECO)/final.def $(PART_ECO)/final.v $(PART_ECO)/final.gds $(PART_ECO)/views/$(PART).lef \
  $(PART_ECO)/base.timing.txt $(PART_ECO)/base.hold.txt $(PART_ECO)/final.timing.txt $(PART_ECO)/final.hold.txt

$(PART_ECO)/round0.odb: $(PART_ECO_BASE)
	mkdir -p $(PART_ECO)
	cp $< $@

$(PART_ECO)/final.odb: $(PART_ECO)/round$(PART_ROUNDS).odb
	cp $< $@

$(PART_ECO)/final.def: $(PART_ECO)/final.odb
	$(call export_def,$<,$@)

$(PART_ECO)/final.v: $(PART_ECO)/final.odb
	$(call export_netlist,$<,$@)

$(PART_ECO)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PART_LEFS) --reference-dir $(abspath $(PART_ECO))

$(PART_ECO)/final.gds: $(PART_ECO)/final.def $(PART_ECO)/klayout.lyt
	$(call eco_gds,PART,$(PART),$<,$@,)

# timing at the ECO period in the functional mode, before and after
$(PART_ECO)/base.timing.txt: $(PART_ECO)/round0.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(PART_ECO_SLOW_LIBS),$(PART_SDC),route)

$(PART_ECO)/base.hold.txt: $(PART_ECO)/round0.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(PART_ECO_FAST_LIBS),$(PART_SDC),route)

$(PART_ECO)/final.timing.txt: $(PART_ECO)/final.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(PART_ECO_SLOW_LIBS),$(PART_SDC),route)

$(PART_ECO)/final.hold.txt: $(PART_ECO)/final.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(PART_ECO_FAST_LIBS),$(PART_SDC),route)

# the partition's views for the top's ECO, one session a corner
$(PART_ECO)/views/$(PART).lef: $(PART_ECO)/final.odb $(PART_ECO)/final.def $(PART_SDC) flow/ddu_partition/eco_views.tcl \
    flow/ddu_partition/routed_metal.tcl flow/ddu_partition/abstract_windows.py
	mkdir -p $(PART_ECO)/views
	grep -v set_driving_cell $(PART_SDC) > $(PART_ECO)/views/views.sdc
	for corner in slow fast typical; do \
	  case $$corner in \
	    slow) libs='$(PART_ECO_SLOW_LIBS)' ;; \
	    fast) libs='$(PART_ECO_FAST_LIBS)' ;; \
	    typical) libs='$(ECO_TYPICAL_CELL_LIBS) $(PART_MACRO_LIBS)' ;; \
	  esac; \
	  env CORNER_NAME=$$corner LIBS="$$libs" VIEWS_SDC=$(abspath $(PART_ECO)/views/views.sdc) SIGNOFF_MODE=func \
	    CLOCK_PERIOD=$(ECO_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $(PART_ECO)/final.odb) \
	    VIEWS=$(abspath $(PART_ECO)/views) \
	    $(PNR_SCRIPT) flow/ddu_partition/eco_views.tcl > $(PART_ECO)/views/$$corner.log 2>&1 || exit 1; \
	done
	$(call partition_abstract,$(PART_ECO)/final.def,$(PART_ECO)/views)

eco-top: $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.gds $(TOP_ECO)/base.timing.txt \
  $(TOP_ECO)/base.hold.txt $(TOP_ECO)/final.timing.txt $(TOP_ECO)/final.hold.txt

$(TOP_ECO)/round0.odb: $(TOP_ECO_BASE)
	mkdir -p $(TOP_ECO)
	cp $< $@

$(TOP_ECO)/final.odb: $(TOP_ECO)/round$(TOP_ROUNDS).odb
	cp $< $@

$(TOP_ECO)/final.def: $(TOP_ECO)/final.odb
	$(call export_def,$<,$@)

$(TOP_ECO)/final.v: $(TOP_ECO)/final.odb
	$(call export_netlist,$<,$@)

$(TOP_ECO)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_ECO_PART_VIEWS)/$(PART).lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_ECO_PART_VIEWS)/$(PART).lef \
	  --reference-dir $(abspath $(TOP_ECO))

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(TOP_ECO)/klayout.lyt $(TOP_ECO_PART_GDS)
	$(call eco_gds,TOP,$(TOP),$<,$@,$(TOP_ECO_PART_GDS))

$(TOP_ECO)/base.timing.txt: $(TOP_ECO)/round0.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(TOP_ECO_SLOW_LIBS),$(TOP_SDC),route)

$(TOP_ECO)/base.hold.txt: $(TOP_ECO)/round0.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(TOP_ECO_FAST_LIBS),$(TOP_SDC),route)

$(TOP_ECO)/final.timing.txt: $(TOP_ECO)/final.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(TOP_ECO_SLOW_LIBS),$(TOP_SDC),route)

$(TOP_ECO)/final.hold.txt: $(TOP_ECO)/final.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(TOP_ECO_FAST_LIBS),$(TOP_SDC),route)

# the ECO netlists against the RTL in capture mode; the routed top, like the partition, has its
# stitched scan outputs left out of both designs, and is proved from both resets (flow/equiv.mk)
.PHONY: equiv-partition-eco equiv-top-eco

equiv-partition-eco:
	$(call equivalence,$(PART),$(PART_RTL),$(PART_ECO)/final.v,$(ECO_SLOW_CELL_LIBS) $(PART_MACRO_LIBS),$(PART_ECO)/equiv) \
	  $(PART_EQUIV_OPTIONS)

equiv-top-eco:
	$(call equivalence,$(TOP),$(TOP_SYNTH_RTL),$(TOP_ECO)/final.v,$(ECO_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS),$(TOP_ECO)/equiv) \
	  $(TOP_ROUTED_EQUIV_OPTIONS)

# the ECO netlists against the frozen base's routed netlists, register by register
# Both sides hold the same stitched scan chains, so nothing is held constant and no port is taken
# off: shift and capture are compared alike. Macros, and at the top the partitions, are compared
# at their pins.
.PHONY: equiv-partition-eco-base equiv-top-eco-base

equiv-partition-eco-base:
	$(call netlist_equivalence,$(PART),$(PART_DIR)/final.v,$(PART_ECO)/final.v,\
	  $(ECO_SLOW_CELL_LIBS) $(PART_MACRO_LIBS),$(PART_ECO)/equiv_base) --clock clk

equiv-top-eco-base:
	$(call netlist_equivalence,$(TOP),$(TOP_DIR)/route.v,$(TOP_ECO)/final.v,\
	  $(ECO_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS),$(TOP_ECO)/equiv_base) --clock clk --clock ring_clk \
	  --blackbox $(PART) --box-source $(PART_DIR)/final.v

# every macro of each level, and the partitions at the top, where the frozen base placed them
.PHONY: check-macros-partition-eco check-macros-top-eco

check-macros-partition-eco:
	@$(call check_log,python3 scripts/check_macros_frozen.py --base $(PART_DIR)/final.def --eco $(PART_ECO)/final.def \
	  $(addprefix --lef ,$(PART_LEFS)),$(CHECK_DIR)/macros_partition_eco.log)

check-macros-top-eco:
	@$(call check_log,python3 scripts/check_macros_frozen.py --base $(TOP_DIR)/route.def --eco $(TOP_ECO)/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_ECO_PART_VIEWS)/$(PART).lef),\
	  $(CHECK_DIR)/macros_top_eco.log)

# changed instances of every round, kept in the repository under eco/LEVEL
# Each round's DEF is written from its database where it is missing or older, and the rounds are
# never run from here.
ECO_RECORDS ?= eco
PART_ECO_BASE_DEF = $(PART_DIR)/final.def
TOP_ECO_BASE_DEF = $(TOP_DIR)/route.def
PART_ECO_RECORD_LEFS = $(PART_LEFS)
TOP_ECO_RECORD_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_ECO_PART_VIEWS)/$(PART).lef

# $(call eco_records,LEVEL,TARGET,FOLDER), LEVEL being PART or TOP
eco_records = for round in $(call ECO_ROUND_LIST,$(1)); do \
    test -f $($(1)_ECO)/round$$round.odb || \
      { echo "$(2): $($(1)_ECO)/round$$round.odb is missing; run the ECO rounds first"; exit 1; }; \
    test $($(1)_ECO)/round$$round.def -nt $($(1)_ECO)/round$$round.odb || \
      $(call export_def,$($(1)_ECO)/round$$round.odb,$($(1)_ECO)/round$$round.def) || exit 1; \
  done; \
  python3 scripts/eco_records.py --level $($(1)) --base $($(1)_ECO_BASE_DEF) --rounds $($(1)_ECO) --count $($(1)_ROUNDS) \
    $(addprefix --lef ,$($(1)_ECO_RECORD_LEFS)) --share $(ECO_SHARE) --slvt-share $(ECO_SLVT_SHARE) \
    --target $(2) --out $(3)

.PHONY: eco-records eco-records-partition eco-records-top

eco-records: eco-records-partition eco-records-top

eco-records-partition:
	@$(call eco_records,PART,$@,$(ECO_RECORDS)/$(PART))

eco-records-top:
	@$(call eco_records,TOP,$@,$(ECO_RECORDS)/$(TOP))
