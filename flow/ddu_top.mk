# top level, with the four partitions as hardened blocks

TOP := ddu_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_SYNTH_RTL ?= $(GRADE_RTL) rtl/common/ddu_pkg.sv $(filter-out rtl/common/ddu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv)) rtl/partition/$(PART).sv
TOP_SDC := constraints/ddu_top.sdc
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# the ECO's and the metal fix's scripts belong to their own stages
TOP_SETTINGS := $(filter-out flow/ddu_top/eco.tcl flow/ddu_top/metal.tcl flow/common/eco.tcl flow/common/metal.tcl,\
  $(wildcard flow/ddu_top/*.tcl) $(wildcard flow/common/*.tcl)) scripts/scan_swap.tcl

# the partition's routed views, else a placement-stage abstract
# They are named by absolute path, so that make takes them as they stand and never starts the
# partition's own flow from the top.
TOP_PART_VIEWS ?= $(abspath $(if $(wildcard $(PART_DIR)/views/$(PART).lef),$(PART_DIR)/views,$(TOP_DIR)/abstract))
TOP_PART_LEF = $(TOP_PART_VIEWS)/$(PART).lef
TOP_PART_LIB_SLOW = $(TOP_PART_VIEWS)/$(PART)_slow.lib
TOP_PART_LIB_FAST = $(TOP_PART_VIEWS)/$(PART)_fast.lib

TOP_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_PART_LEF)

# four threads for the top, beside the partition's eight
$(TOP_DIR)/%: THREADS = 4
$(TOP_DIR)/%: PNR_THREADS = 4

TOP_ENV = RESULTS_DIR=$(abspath $(TOP_DIR)) NETLIST=$(abspath $(TOP_DIR)/synth.v) \
  TOP_SDC=$(abspath $(TOP_SDC)) CLOCK_PERIOD=$(CLOCK_PERIOD) \
  PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW=$(abspath $(TOP_PART_LIB_SLOW)) \
  PART_LIB_FAST=$(abspath $(TOP_PART_LIB_FAST))
top_stage = mkdir -p $(TOP_DIR)/logs && env $(TOP_ENV) $(PNR_SCRIPT) flow/ddu_top/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1

.PHONY: synth-top floorplan-top place-top cts-top route-top gds-top

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.def $(TOP_DIR)/floorplan.png
place-top: $(TOP_DIR)/place.def $(TOP_DIR)/place.png $(TOP_DIR)/groute.def
cts-top: $(TOP_DIR)/cts.def $(TOP_DIR)/cts.png
route-top: $(TOP_DIR)/route.def $(TOP_DIR)/route.png $(TOP_DIR)/route.func.summary.txt $(TOP_DIR)/route.shift.summary.txt
gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/synth.v: $(TOP_SYNTH_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
	$(call run_synthesis,$(TOP),$(TOP_SYNTH_RTL),$(TOP_SDC),$@,$(TOP_MACRO_LIBS),$(PART))
	python3 scripts/count_cells.py $@ > $(TOP_DIR)/synth.counts.txt

# early abstract of the partition, from its databases as they stand, timed from its clock tree
# once that exists; this never runs the partition's own flow
TOP_PART_TIMING ?= $(if $(wildcard $(PART_RESULTS)/4_cts.odb),4_cts,3_place)
$(abspath $(TOP_DIR)/abstract)/$(PART).lef: $(PART_RESULTS)/2_floorplan.odb $(PART_RESULTS)/$(TOP_PART_TIMING).odb \
    $(PART_SDC) flow/ddu_top/abstract.tcl
	mkdir -p $(TOP_DIR)/abstract
	grep -v set_driving_cell $(PART_SDC) > $(TOP_DIR)/abstract/views.sdc
	for corner in slow fast; do \
	  env CORNER_NAME=$$corner VIEWS=$(abspath $(TOP_DIR)/abstract) FLOW_VTS='$(ASAP7_USE_VT)' \
	    VIEWS_SDC=$(abspath $(TOP_DIR)/abstract/views.sdc) \
	    DATABASE=$(abspath $(PART_RESULTS)/$(TOP_PART_TIMING).odb) \
	    $(PNR_SCRIPT) flow/ddu_top/abstract.tcl > $(TOP_DIR)/abstract/$$corner.log 2>&1 || exit 1; \
	done
	env CORNER_NAME=slow VIEWS=$(abspath $(TOP_DIR)/abstract) FLOW_VTS='$(ASAP7_USE_VT)' FLOORPLAN=$(abspath $(PART_RESULTS)/2_floorplan.odb) \
	  $(PNR_SCRIPT) flow/ddu_top/abstract.tcl > $(TOP_DIR)/abstract/lef.log 2>&1

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_SETTINGS) $(TOP_PART_LEF) $(TOP_PART_LIB_SLOW) \
    $(TOP_PART_LIB_FAST)
	$(call top_stage,floorplan)

$(TOP_DIR)/place.def: $(TOP_DIR)/floorplan.def
	$(call top_stage,place)

$(TOP_DIR)/groute.def: $(TOP_DIR)/place.def
	$(call top_stage,groute)

$(TOP_DIR)/cts.def: $(TOP_DIR)/place.def
	$(call top_stage,cts)

$(TOP_DIR)/route.def: $(TOP_DIR)/cts.def
	$(call top_stage,route)

# routed timing of each sign-off mode, from the route's extraction
$(TOP_DIR)/route.%.summary.txt: $(TOP_DIR)/route.def flow/ddu_top/modes.tcl
	env $(TOP_ENV) REPORT_MODE=$* $(PNR_SCRIPT) flow/ddu_top/modes.tcl > $(TOP_DIR)/logs/route.$*.log 2>&1

$(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/ddu_top/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) PICTURE=$(abspath $@) RESOLUTION=0.25 \
	  LEFS='$(abspath $(TOP_LEFS))' $(OPENROAD_SCRIPT) flow/ddu_top/picture.tcl > $(TOP_DIR)/logs/$*.png.log 2>&1

# GDS: the routed top with the cells' and the partition's layouts; the register files have none
TOP_PART_GDS ?= $(abspath $(PART_DIR)/final.gds)
TOP_VTS ?= L R
TOP_CELL_GDS = $(foreach vt,$(TOP_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_PART_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(abspath $(TOP_DIR))

$(TOP_DIR)/final.gds: $(TOP_DIR)/route.def $(TOP_DIR)/klayout.lyt $(TOP_PART_GDS)
	env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $<) \
	  -rd in_files='$(abspath $(TOP_CELL_GDS) $(TOP_PART_GDS))' -rd seal_file= -rd layer_map= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(TOP_DIR)/klayout.lyt) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds.log 2>&1
