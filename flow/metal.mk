# metal-only fix of the 1.050 GHz revision on its routed database: saturating counters on spare cells

# the changed RTL: the revision's define ahead of the sources
METAL_RTL_DEFINE := rtl/revision/saturating_counters.sv
PART_METAL_RTL = $(METAL_RTL_DEFINE) $(PART_RTL)
TOP_METAL_RTL = $(METAL_RTL_DEFINE) $(TOP_SYNTH_RTL)

PART_METAL := $(PART_DIR)/metal
TOP_METAL := $(TOP_DIR)/metal
$(PART_METAL)/%: THREADS = 4
$(PART_METAL)/%: PNR_THREADS = 4
$(TOP_METAL)/%: THREADS = 4
$(TOP_METAL)/%: PNR_THREADS = 4

# The timing ECO's databases are named by absolute path, so that make takes them as they stand
# and never starts the ECO from here.
PART_METAL_START ?= $(abspath $(PART_ECO)/final.odb)
TOP_METAL_START ?= $(abspath $(TOP_ECO)/final.odb)
TOP_METAL_PART_VIEWS ?= $(abspath $(PART_METAL)/views)
TOP_METAL_PART_GDS ?= $(abspath $(PART_METAL)/final.gds)
# the ECO revision's partition views, whose published abstract the metal revision's abstract extends
PART_METAL_ECO_VIEWS ?= $(PART_ECO)/views
TOP_METAL_SLOW_LIBS = $(ECO_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_METAL_PART_VIEWS)/$(PART)_slow.lib
TOP_METAL_FAST_LIBS = $(ECO_FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_METAL_PART_VIEWS)/$(PART)_fast.lib

# $(call metal_fix,LEVEL,SLOW LIBS,FAST LIBS), LEVEL being PART or TOP
metal_fix = env PLATFORM_DIR=$(PLATFORM_DIR) DDU_ROOT=$(CURDIR) CLOCK_PERIOD=$(ECO_PERIOD) \
  DATABASE=$(abspath $($(1)_METAL)/start.odb) OUTPUT=$(abspath $($(1)_METAL)/final.odb) \
  REPORT=$(abspath $($(1)_METAL)/metal.txt) SDC=$(abspath $($(1)_SDC)) SLOW_LIBS='$(2)' FAST_LIBS='$(3)' \
  ECO_LEFS='$(ECO_LEFS)' METAL_ROUTER='$(PNR_SCRIPT)' METAL_KEEPOUT='$($(1)_METAL_KEEPOUT)' \
  $(PNR_SCRIPT) flow/$($(1))/metal.tcl > $($(1)_METAL)/metal.log 2>&1 || (tail -30 $($(1)_METAL)/metal.log; exit 1)

# $(call metal_gds,FOLDER,TOP,DEF,GDS,OTHER GDS)
metal_gds = env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(2) -rd in_def=$(abspath $(3)) \
  -rd in_files='$(ECO_CELL_GDS) $(5)' -rd seal_file= -rd layer_map= -rd out_file=$(abspath $(4)) \
  -rd tech_file=$(abspath $(1)/klayout.lyt) -r $(FLOW_HOME)/util/def2stream.py > $(basename $(4)).gds.log 2>&1

.PHONY: synth-partition-metal synth-top-metal metal-partition metal-top equiv-partition-metal equiv-top-metal \
  check-macros-partition-metal check-macros-top-metal

synth-partition-metal: $(PART_METAL)/synth.v
synth-top-metal: $(TOP_METAL)/synth.v

$(PART_METAL)/synth.v: $(PART_METAL_RTL) $(PART_SDC) $(SYNTH_SCRIPT)
	$(call run_synthesis,$(PART),$(PART_METAL_RTL),$(PART_SDC),$@,$(PART_MACRO_LIBS),)

$(TOP_METAL)/synth.v: $(TOP_METAL_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
	$(call run_synthesis,$(TOP),$(TOP_METAL_RTL),$(TOP_SDC),$@,$(TOP_MACRO_LIBS),$(PART))

# partition
metal-partition: $(PART_METAL)/final.def $(PART_METAL)/final.v $(PART_METAL)/final.gds $(PART_METAL)/views/$(PART).lef \
  $(PART_METAL)/start.timing.txt $(PART_METAL)/start.hold.txt $(PART_METAL)/final.timing.txt $(PART_METAL)/final.hold.txt

$(PART_METAL)/start.odb: $(PART_METAL_START)
	mkdir -p $(PART_METAL)
	cp $< $@

METAL_SCRIPTS := flow/common/metal.tcl flow/common/metal_route.tcl flow/common/metal_markers.tcl \
  flow/common/extraction.tcl

# the top's wires, vias and supply drops over the partitions, as the partition's fix must leave them
PART_METAL_KEEPOUT = $(abspath $(PART_METAL)/top_shapes.txt)
TOP_METAL_KEEPOUT =

$(PART_METAL)/top_shapes.txt: $(TOP_METAL_START) flow/ddu_partition/top_shapes.tcl
	mkdir -p $(PART_METAL)
	env TOP_DATABASE=$(TOP_METAL_START) PARTITION=$(PART) PUSH_LAYERS=M5 PUSH_OUT=$(abspath $@) \
	  $(PNR_SCRIPT) flow/ddu_partition/top_shapes.tcl > $(PART_METAL)/top_shapes.log 2>&1 || \
	  (tail -20 $(PART_METAL)/top_shapes.log; exit 1)

$(PART_METAL)/final.odb: $(PART_METAL)/start.odb $(PART_METAL)/top_shapes.txt flow/ddu_partition/metal.tcl \
    $(METAL_SCRIPTS) $(PART_SDC)
	$(call metal_fix,PART,$(PART_ECO_SLOW_LIBS),$(PART_ECO_FAST_LIBS))

$(PART_METAL)/final.def: $(PART_METAL)/final.odb
	$(call export_def,$<,$@)

$(PART_METAL)/final.v: $(PART_METAL)/final.odb
	$(call export_netlist,$<,$@)

$(PART_METAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PART_LEFS) --reference-dir $(abspath $(PART_METAL))

$(PART_METAL)/final.gds: $(PART_METAL)/final.def $(PART_METAL)/klayout.lyt
	$(call metal_gds,$(PART_METAL),$(PART),$<,$@,)

$(PART_METAL)/%.timing.txt: $(PART_METAL)/%.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(PART_ECO_SLOW_LIBS),$(PART_SDC),route)

$(PART_METAL)/%.hold.txt: $(PART_METAL)/%.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(PART_ECO_FAST_LIBS),$(PART_SDC),route)

# the partition's views for the top's metal fix, one session a corner; the published abstract is
# the ECO revision's, with the shapes that the fix added laid into its cover as drawn
$(PART_METAL)/views/$(PART).lef: $(PART_METAL)/final.odb $(PART_METAL)/final.def $(PART_SDC) \
    flow/ddu_partition/eco_views.tcl flow/ddu_partition/routed_metal.tcl flow/ddu_partition/abstract_windows.py \
    flow/ddu_partition/metal_abstract.py $(PART_METAL_ECO_VIEWS)/$(PART).lef
	mkdir -p $(PART_METAL)/views
	grep -v set_driving_cell $(PART_SDC) > $(PART_METAL)/views/views.sdc
	for corner in slow fast typical; do \
	  case $$corner in \
	    slow) libs='$(PART_ECO_SLOW_LIBS)' ;; \
	    fast) libs='$(PART_ECO_FAST_LIBS)' ;; \
	    typical) libs='$(ECO_TYPICAL_CELL_LIBS) $(PART_MACRO_LIBS)' ;; \
	  esac; \
	  env CORNER_NAME=$$corner LIBS="$$libs" VIEWS_SDC=$(abspath $(PART_METAL)/views/views.sdc) SIGNOFF_MODE=func \
	    CLOCK_PERIOD=$(ECO_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $(PART_METAL)/final.odb) \
	    VIEWS=$(abspath $(PART_METAL)/views) \
	    $(PNR_SCRIPT) flow/ddu_partition/eco_views.tcl > $(PART_METAL)/views/$$corner.log 2>&1 || exit 1; \
	done
	env PART_DEF=$(abspath $(PART_METAL)/final.def) METAL_LEF=$(abspath $(PART_METAL)/views)/metal.lef \
	  $(PNR_SCRIPT) flow/ddu_partition/routed_metal.tcl > $(PART_METAL)/views/metal.log 2>&1
	python3 flow/ddu_partition/metal_abstract.py --eco $(PART_METAL_ECO_VIEWS)/$(PART).lef \
	  --eco-metal $(PART_METAL_ECO_VIEWS)/metal.lef --metal $(PART_METAL)/views/metal.lef \
	  --out $@ > $(PART_METAL)/views/abstract.log

# top, on the partition's metal-fix views and GDS
metal-top: $(TOP_METAL)/final.def $(TOP_METAL)/final.v $(TOP_METAL)/final.gds \
  $(TOP_METAL)/start.timing.txt $(TOP_METAL)/start.hold.txt $(TOP_METAL)/final.timing.txt $(TOP_METAL)/final.hold.txt

$(TOP_METAL)/start.odb: $(TOP_METAL_START)
	mkdir -p $(TOP_METAL)
	cp $< $@

$(TOP_METAL)/final.odb: $(TOP_METAL)/start.odb flow/ddu_top/metal.tcl $(METAL_SCRIPTS) $(TOP_SDC) $(TOP_METAL_PART_VIEWS)/$(PART)_slow.lib $(TOP_METAL_PART_VIEWS)/$(PART)_fast.lib
	$(call metal_fix,TOP,$(TOP_METAL_SLOW_LIBS),$(TOP_METAL_FAST_LIBS))

$(TOP_METAL)/final.def: $(TOP_METAL)/final.odb
	$(call export_def,$<,$@)

$(TOP_METAL)/final.v: $(TOP_METAL)/final.odb
	$(call export_netlist,$<,$@)

$(TOP_METAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_METAL_PART_VIEWS)/$(PART).lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_METAL_PART_VIEWS)/$(PART).lef \
	  --reference-dir $(abspath $(TOP_METAL))

$(TOP_METAL)/final.gds: $(TOP_METAL)/final.def $(TOP_METAL)/klayout.lyt $(TOP_METAL_PART_GDS)
	$(call metal_gds,$(TOP_METAL),$(TOP),$<,$@,$(TOP_METAL_PART_GDS))

$(TOP_METAL)/%.timing.txt: $(TOP_METAL)/%.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(TOP_METAL_SLOW_LIBS),$(TOP_SDC),route)

$(TOP_METAL)/%.hold.txt: $(TOP_METAL)/%.odb flow/common/report_timing.tcl
	CLOCK_PERIOD=$(ECO_PERIOD) $(call report_timing,$<,$@,$(TOP_METAL_FAST_LIBS),$(TOP_SDC),route)

# the fixed netlists against the changed RTL in capture mode, and against their resynthesis
equiv-partition-metal:
	$(call equivalence,$(PART),$(PART_METAL_RTL),$(PART_METAL)/final.v,$(ECO_SLOW_CELL_LIBS) $(PART_MACRO_LIBS),\
	  $(PART_METAL)/equiv) $(PART_EQUIV_OPTIONS)

# The top's fix holds the saturating counters' registers of the RTL in spare flops and keeps the
# response register, which the RTL calls the held response, so the proof is given the names that
# the netlist holds: the held response takes the response register's name, the RTL's response
# wire another, and each flag the spare that the fix's report gives for it. Names guide the
# pairing of registers and change no logic; from both resets and without them the proof found no
# relation between the registers.
TOP_METAL_NAMES := --reference-name u_regs.response_data=u_regs.response_shown \
  --reference-name u_regs.gen_saturate.response_held=u_regs.response_data
TOP_METAL_FLOPS := forced=u_regs.gen_saturate.response_forced \
  $(foreach n,0 1 2 3,was_high$(n)=u_regs.gen_saturate.top_was_high[$(n)] \
  flag$(n)=u_regs.gen_saturate.counter_saturated[$(n)])

equiv-top-metal:
	names="$$(python3 scripts/metal_reference_names.py --record $(TOP_METAL)/metal.txt \
	  $(addprefix --gate ,$(TOP_METAL_FLOPS)))" || exit 1; set -f; \
	$(call equivalence,$(TOP),$(TOP_METAL_RTL),$(TOP_METAL)/final.v,$(ECO_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS),\
	  $(TOP_METAL)/equiv) $(TOP_ROUTED_EQUIV_OPTIONS) $(TOP_METAL_NAMES) $$names

# every macro, and at the top the partitions, where the timing ECO left them
check-macros-partition-metal:
	@$(call check_log,python3 scripts/check_macros_frozen.py --base $(PART_ECO)/final.def --eco $(PART_METAL)/final.def \
	  $(addprefix --lef ,$(PART_LEFS)),$(CHECK_DIR)/macros_partition_metal.log)

check-macros-top-metal:
	@$(call check_log,python3 scripts/check_macros_frozen.py --base $(TOP_ECO)/final.def --eco $(TOP_METAL)/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_METAL_PART_VIEWS)/$(PART).lef),\
	  $(CHECK_DIR)/macros_top_metal.log)

# every cell, fill included, where the timing ECO left it, and the nets whose wiring changed
.PHONY: check-metal-partition check-metal-top

$(PART_METAL)/start.def: $(PART_METAL)/start.odb
	$(call export_def,$<,$@)

$(TOP_METAL)/start.def: $(TOP_METAL)/start.odb
	$(call export_def,$<,$@)

check-metal-partition: $(PART_METAL)/start.def $(PART_METAL)/final.def
	@$(call check_log,python3 scripts/metal_changes.py --before $(PART_METAL)/start.def --after $(PART_METAL)/final.def \
	  --out $(PART_METAL)/changes.txt,$(CHECK_DIR)/metal_partition.log)

check-metal-top: $(TOP_METAL)/start.def $(TOP_METAL)/final.def
	@$(call check_log,python3 scripts/metal_changes.py --before $(TOP_METAL)/start.def --after $(TOP_METAL)/final.def \
	  --out $(TOP_METAL)/changes.txt,$(CHECK_DIR)/metal_top.log)

# scan shift through every chain of the fixed netlists, with the flops that the fix took
.PHONY: check-scan-partition-metal check-scan-top-metal check-floorplan-partition-metal check-floorplan-top-metal
check-scan-partition-metal check-scan-top-metal: SCAN_SHIFT_DIR = $(CHECK_DIR)/scan_shift_metal

check-scan-partition-metal:
	@$(call check_log,$(call scan_shift,partition,$(PART_METAL)/final.v,macros/fakeregfile_32x46.v),\
	  $(CHECK_DIR)/scan_partition_metal.log)

check-scan-top-metal:
	@$(call check_log,$(call scan_shift,top,$(TOP_METAL)/final.v,macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v) \
	  --partition $(PART_METAL)/final.v --partition-chains $(SCAN_SHIFT_DIR)/partition/chains.json,\
	  $(CHECK_DIR)/scan_top_metal.log)

# the floorplan and scan items of both fixed layouts, where every spare flop taken must be stitched
check-floorplan-partition-metal:
	@$(call check_log,python3 scripts/check_floorplan.py --level partition --def $(PART_METAL)/final.def \
	  $(addprefix --lef ,$(PART_LEFS)) --settings flow/ddu_partition/config.mk,$(CHECK_DIR)/floorplan_partition_metal.log)

check-floorplan-top-metal:
	@$(call check_log,python3 scripts/check_floorplan.py --level top --def $(TOP_METAL)/final.def \
	  $(addprefix --lef ,$(filter-out %/$(PART).lef,$(TOP_LEFS)) $(TOP_METAL_PART_VIEWS)/$(PART).lef) \
	  $(addprefix --settings ,$(sort $(wildcard flow/ddu_top/*.tcl))),$(CHECK_DIR)/floorplan_top_metal.log)

# the fix of each level as recorded in the repository under eco/LEVEL: spares used, nets
# rerouted, layers changed and slack before and after
# The top's sign-off names the one spare flop that holds the forced flag, so that no other spare
# can reach the ring node unsynchronized; the records are written only where the fix used that flop.
.PHONY: metal-records
metal-records: $(PART_METAL)/metal.txt $(PART_METAL)/changes.txt $(TOP_METAL)/metal.txt $(TOP_METAL)/changes.txt
	python3 scripts/metal_flag.py --config signoff/$(TOP).metal.toml --record $(TOP_METAL)/metal.txt --gate forced \
	  --to u_ring_node.packet
	mkdir -p $(ECO_RECORDS)/$(PART) $(ECO_RECORDS)/$(TOP)
	{ echo "generated by make metal-records from the metal fix of $(PART); do not edit"; echo; \
	  cat $(PART_METAL)/metal.txt; echo; cat $(PART_METAL)/changes.txt; } > $(ECO_RECORDS)/$(PART)/metal.txt
	{ echo "generated by make metal-records from the metal fix of $(TOP); do not edit"; echo; \
	  cat $(TOP_METAL)/metal.txt; echo; cat $(TOP_METAL)/changes.txt; } > $(ECO_RECORDS)/$(TOP)/metal.txt

# The top's worst setup paths in the metal revision against the same endpoints and pins in the ECO
# revision, stage by stage, on each sign-off run's own database, parasitics and constraints, with
# the wires of the fix's rerouted nets beside them from the two routed DEFs. METAL_PATHS_BUILD
# names the build that holds the runs, and the report goes to this build's checks.
METAL_PATHS_BUILD ?= $(BUILD)
METAL_PATHS_COUNT ?= 20
metal_paths_dir = $(CHECK_DIR)/metal_paths
metal_paths_libs = $(call flat_cell_libs,$(ECO_SLOW_CELL_LIBS))
# $(call metal_paths,REVISION,ENVIRONMENT)
metal_paths = env LIBS='$(abspath $(metal_paths_libs) $(TOP_MACRO_LIBS) \
  $(METAL_PATHS_BUILD)/$(PART)/$(1)/views/$(PART)_slow.lib)' \
  DATABASE=$(abspath $(METAL_PATHS_BUILD)/signoff/$(TOP)-$(1)/layout/final.odb) \
  SPEF=$(abspath $(METAL_PATHS_BUILD)/signoff/$(TOP)-$(1)/parasitics/SS.spef) \
  SDC=$(abspath $(METAL_PATHS_BUILD)/signoff/$(TOP)-$(1)/timing/func/SS/effective.sdc) \
  RUN=$(1) PATHS=$(abspath $(metal_paths_dir)/$(1).tsv) $(2) \
  $(OPENROAD_SCRIPT) flow/ddu_top/metal_paths.tcl > $(metal_paths_dir)/$(1).log 2>&1 || \
  { tail -5 $(metal_paths_dir)/$(1).log; exit 1; }

.PHONY: report-metal-paths
report-metal-paths: PNR_THREADS = 2
report-metal-paths:
	@mkdir -p $(metal_paths_dir)
	@$(MAKE) --no-print-directory $(filter $(FLAT_LIB_DIR)/%,$(metal_paths_libs))
	@$(call metal_paths,metal,COUNT=$(METAL_PATHS_COUNT))
	@$(call metal_paths,eco,ENDPOINTS=$(abspath $(metal_paths_dir)/metal.tsv))
	@$(call check_log,python3 scripts/metal_paths.py --paths $(metal_paths_dir)/eco.tsv $(metal_paths_dir)/metal.tsv \
	  --spef $(METAL_PATHS_BUILD)/signoff/$(TOP)-eco/parasitics/SS.spef \
	  $(METAL_PATHS_BUILD)/signoff/$(TOP)-metal/parasitics/SS.spef \
	  --def $(METAL_PATHS_BUILD)/$(TOP)/eco/final.def $(METAL_PATHS_BUILD)/$(TOP)/metal/final.def \
	  --out $(metal_paths_dir),$(metal_paths_dir)/report.log)
