# layout flow of both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# the layout flow, one stage a call; the caller gives DESIGN_CONFIG, WORK_HOME and FLOW_VARIANT
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(PNR_FLOW_VARS)

# $(call export_def,DATABASE,DEF,LEF FILES)
export_def = env DATABASE=$(abspath $(1)) DEF=$(abspath $(2)) $(PNR_SCRIPT) flow/common/export_def.tcl \
  > $(basename $(2)).def.log 2>&1

# $(call export_netlist,DATABASE,NETLIST)
export_netlist = env DATABASE=$(abspath $(1)) NETLIST=$(abspath $(2)) $(PNR_SCRIPT) flow/common/export_netlist.tcl \
  > $(2).log 2>&1

# $(call partition_abstract,ROUTED DEF,VIEWS FOLDER): the views' cover.lef becomes the published abstract
partition_abstract = env PART_DEF=$(abspath $(1)) METAL_LEF=$(abspath $(2))/metal.lef \
  $(PNR_SCRIPT) flow/ddu_partition/routed_metal.tcl > $(2)/metal.log 2>&1 && \
  python3 flow/ddu_partition/abstract_windows.py --cover $(2)/cover.lef --metal $(2)/metal.lef \
  --out $(2)/$(PART).lef > $(2)/abstract.log

# $(call layout_picture,DEF,PNG,LEF FILES)
layout_picture = env QT_QPA_PLATFORM=offscreen DEF=$(abspath $(1)) PICTURE=$(abspath $(2)) LEFS='$(3)' \
  $(OPENROAD_SCRIPT) flow/common/picture.tcl > $(basename $(2)).log 2>&1

# $(call report_timing,DATABASE,REPORT,LIBERTY FILES,SDC,STAGE)
report_timing = env DATABASE=$(abspath $(1)) LIBS='$(3)' SDC=$(abspath $(4)) STAGE=$(5) SIGNOFF_MODE=func \
  SPEF=$(abspath $(basename $(2)).spef) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) flow/common/report_timing.tcl > $(2) 2>&1

# threshold voltages of the layout flow, the first giving flops, clock buffers, taps and ties
ASAP7_USE_VT ?= LVT RVT
SLOW_CELL_LIBS = $(foreach vt,$(ASAP7_USE_VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))

CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# partition
PART := ddu_partition
PART_DIR := $(BUILD)/$(PART)
PART_VARIANT ?= base
PART_RESULTS = $(PART_DIR)/results/asap7/$(PART)/$(PART_VARIANT)
# defines of a speed grade's RTL, ahead of the sources
GRADE_RTL ?=
PART_RTL ?= $(GRADE_RTL) rtl/common/ddu_pkg.sv rtl/common/ddu_clock_gate.sv $(sort $(wildcard rtl/partition/*.sv))
PART_SDC := constraints/ddu_partition.sdc
PART_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
PART_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
PART_FLOORPLAN_SETTINGS := flow/ddu_partition/config.mk flow/ddu_partition/floorplan.tcl flow/ddu_partition/macros.tcl \
  flow/ddu_partition/taps.tcl flow/ddu_partition/pdn.tcl flow/common/pins.tcl scripts/scan_swap.tcl
PART_PLACE_SETTINGS := flow/ddu_partition/scan.tcl flow/ddu_partition/place.tcl scripts/scan_stitch.tcl \
  flow/ddu_partition/port_registers.tcl flow/ddu_partition/global_place.tcl flow/common/spares.tcl
PART_CTS_SETTINGS := flow/ddu_partition/clock_before.tcl flow/ddu_partition/clock_after.tcl \
  flow/ddu_partition/parasitics.tcl flow/common/clock.tcl
CLOCK_PERIOD ?= 1000

# the platform sets its own barred cells, so these go on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

PART_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/ddu_partition/config.mk \
  WORK_HOME=$(abspath $(PART_DIR)) FLOW_VARIANT=$(PART_VARIANT) CLOCK_PERIOD=$(CLOCK_PERIOD) \
  VERILOG_FILES=$(abspath $(PART_DIR)/synth.v) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth-partition floorplan-partition place-partition cts-partition route-partition gds-partition views-partition \
  ir-partition

synth-partition: $(PART_DIR)/synth.v
floorplan-partition: $(PART_DIR)/floorplan.def
place-partition: $(PART_DIR)/place.def $(PART_DIR)/place.png $(PART_DIR)/place.timing.txt
cts-partition: $(PART_DIR)/cts.def $(PART_DIR)/cts.timing.txt $(PART_DIR)/cts.hold.txt
route-partition: $(PART_DIR)/route.def $(PART_DIR)/route.timing.txt $(PART_DIR)/route.hold.txt
gds-partition: $(PART_DIR)/final.gds
views-partition: $(PART_DIR)/views/$(PART).lef
ir-partition: $(PART_DIR)/ir.txt

$(PART_DIR)/synth.v: $(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT)
	$(call run_synthesis,$(PART),$(PART_RTL),$(PART_SDC),$@,$(PART_MACRO_LIBS),)
	python3 scripts/count_cells.py $@ > $(PART_DIR)/synth.counts.txt

$(PART_DIR)/floorplan.def: $(PART_DIR)/synth.v $(PART_SDC) $(PART_FLOORPLAN_SETTINGS)
	mkdir -p $(PART_RESULTS)
	cp $(PART_DIR)/synth.v $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_FLOW) do-1_synth do-floorplan > $(PART_DIR)/floorplan.flow.log 2>&1 || (tail -40 $(PART_DIR)/floorplan.flow.log; exit 1)
	$(call export_def,$(PART_RESULTS)/2_floorplan.odb,$@)

$(PART_DIR)/place.def: $(PART_DIR)/floorplan.def $(PART_PLACE_SETTINGS)
	$(PART_FLOW) do-place > $(PART_DIR)/place.flow.log 2>&1 || (tail -40 $(PART_DIR)/place.flow.log; exit 1)
	$(call check_place,$(PART_RESULTS)/3_place.odb,$(PART_SDC),$(SLOW_CELL_LIBS) $(PART_MACRO_LIBS),$(PART_DIR)/place.check)
	$(call export_netlist,$(PART_RESULTS)/3_place.odb,$(PART_DIR)/place.v)
	$(call export_def,$(PART_RESULTS)/3_place.odb,$@)

$(PART_DIR)/place.png: $(PART_DIR)/place.def flow/common/picture.tcl
	$(call layout_picture,$<,$@,$(PART_LEFS))

$(PART_DIR)/place.timing.txt: $(PART_DIR)/place.def flow/common/report_timing.tcl
	$(call report_timing,$(PART_RESULTS)/3_place.odb,$@,$(SLOW_CELL_LIBS) $(PART_MACRO_LIBS),$(PART_SDC),place)

$(PART_DIR)/cts.def: $(PART_DIR)/place.def $(PART_CTS_SETTINGS)
	$(PART_FLOW) do-cts > $(PART_DIR)/cts.flow.log 2>&1 || (tail -40 $(PART_DIR)/cts.flow.log; exit 1)
	$(call export_def,$(PART_RESULTS)/4_cts.odb,$@)

$(PART_DIR)/cts.timing.txt: $(PART_DIR)/cts.def flow/common/report_timing.tcl
	$(call report_timing,$(PART_RESULTS)/4_cts.odb,$@,$(SLOW_CELL_LIBS) $(PART_MACRO_LIBS),$(PART_SDC),cts)

$(PART_DIR)/cts.hold.txt: $(PART_DIR)/cts.def flow/common/report_timing.tcl
	$(call report_timing,$(PART_RESULTS)/4_cts.odb,$@,$(FAST_CELL_LIBS) $(PART_MACRO_LIBS),$(PART_SDC),cts)

$(PART_DIR)/route.def: $(PART_DIR)/cts.def flow/ddu_partition/route.tcl
	$(PART_FLOW) do-route > $(PART_DIR)/route.flow.log 2>&1 || (tail -40 $(PART_DIR)/route.flow.log; exit 1)
	$(call export_def,$(PART_RESULTS)/5_route.odb,$@)

$(PART_DIR)/route.timing.txt: $(PART_DIR)/route.def flow/common/report_timing.tcl
	$(call report_timing,$(PART_RESULTS)/5_route.odb,$@,$(SLOW_CELL_LIBS) $(PART_MACRO_LIBS),$(PART_SDC),route)

$(PART_DIR)/route.hold.txt: $(PART_DIR)/route.def flow/common/report_timing.tcl
	$(call report_timing,$(PART_RESULTS)/5_route.odb,$@,$(FAST_CELL_LIBS) $(PART_MACRO_LIBS),$(PART_SDC),route)

$(PART_DIR)/final.gds: $(PART_DIR)/route.def
	$(PART_FLOW) do-finish do-gds > $(PART_DIR)/finish.flow.log 2>&1 || (tail -40 $(PART_DIR)/finish.flow.log; exit 1)
	$(call export_def,$(PART_RESULTS)/6_final.odb,$(PART_DIR)/final.def)
	cp $(PART_RESULTS)/6_final.gds $@
	cp $(PART_RESULTS)/6_final.v $(PART_DIR)/final.v

$(PART_DIR)/ir.txt: $(PART_DIR)/final.gds flow/ddu_partition/ir.tcl
	env DATABASE=$(abspath $(PART_RESULTS)/6_final.odb) SDC=$(abspath $(PART_SDC)) SIGNOFF_MODE=func \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VTS='$(ASAP7_USE_VT)' OUT=$(abspath $(PART_DIR)) $(PNR_SCRIPT) flow/ddu_partition/ir.tcl > $@ 2>&1

# timing views one corner a session, and the abstract with its pin windows cut to the routed metal
$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/final.gds $(PART_SDC) flow/ddu_partition/views.tcl \
    flow/ddu_partition/routed_metal.tcl flow/ddu_partition/abstract_windows.py
	mkdir -p $(PART_DIR)/views
	grep -v set_driving_cell $(PART_SDC) > $(PART_DIR)/views/views.sdc
	for corner in slow fast typical; do \
	  env CORNER_NAME=$$corner VIEWS_SDC=$(abspath $(PART_DIR)/views/views.sdc) SIGNOFF_MODE=func \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VTS='$(ASAP7_USE_VT)' \
	    DATABASE=$(abspath $(PART_RESULTS)/6_final.odb) VIEWS=$(abspath $(PART_DIR)/views) \
	    $(PNR_SCRIPT) flow/ddu_partition/views.tcl > $(PART_DIR)/views/$$corner.log 2>&1 || exit 1; \
	done
	$(call partition_abstract,$(PART_DIR)/final.def,$(PART_DIR)/views)

-include flow/ddu_top.mk
include flow/place_checks.mk flow/equiv.mk
include flow/eco.mk
include flow/metal.mk
include flow/fast.mk
