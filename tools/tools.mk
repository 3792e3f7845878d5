# synthesis, layout, simulation and equivalence commands

THREADS ?= 8

# library views at the slow corner
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= L R
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)

# scan flops come in after the floorplan, and DFFHQx4 has no scan twin
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SIGNOFF_DIR ?= /opt/signoff

# $(call run_synthesis,TOP,RTL FILES,SDC,NETLIST,MACRO LIBERTY,BLACK BOXES)
run_synthesis = mkdir -p $(dir $(4)) && \
  env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_LIBS='$(SYNTH_CELL_LIBS) $(5)' SYNTH_BLACKBOXES='$(6)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
  $(SYNTH) --run-record $(basename $(4)).run.json $(SYNTH_SCRIPT) \
  > $(basename $(4)).log 2>&1

# place and route, as the flow's OpenROAD
PNR := laypnr
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS ?= $(THREADS)
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr NUM_CORES=$(PNR_THREADS)
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -no_splash -threads $(PNR_THREADS)

# open OpenROAD, for pictures and views
OPENROAD := openroad
OPENROAD_SCRIPT = $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS)

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate

# four-state run of a small bench on two threads, plusargs follow: $(call sim_four_state,TOP,FILE LIST)
sim_four_state = $(SIM_RUN) --threads 2 --build-threads 2 --timescale 1ns/1ps --top $(1) -f $(abspath $(2))

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# proof of a netlist against its RTL in a folder of its own, options follow:
# $(call equivalence,TOP,RTL FILES,NETLIST,LIBERTY FILES,FOLDER)
# a budget under about 950 s made the placed partition end without an answer
EQUIV_WALL ?= 1800
equivalence = python3 tools/equivalence.py --top $(1) --rtl '$(2)' --netlist $(3) --libs '$(4)' --work $(5) \
  --wall $(EQUIV_WALL) --threads $(THREADS) --ref-command '$(SYNTH) ref' --check-command '$(EQUIV_RUN)'

# proof of a netlist against an earlier netlist of the same registers, options follow:
# $(call netlist_equivalence,TOP,REFERENCE NETLIST,NETLIST,LIBERTY FILES,FOLDER)
netlist_equivalence = python3 tools/equivalence.py --top $(1) --reference-netlist $(2) --netlist $(3) --libs '$(4)' \
  --work $(5) --wall $(EQUIV_WALL) --threads $(THREADS) --check-command '$(EQUIV_RUN)'
