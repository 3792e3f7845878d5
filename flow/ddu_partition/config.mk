export DDU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
DDU_FLOW := $(DDU_ROOT)/flow/ddu_partition

export DESIGN_NAME = ddu_partition
export DESIGN_NICKNAME = ddu_partition
export PLATFORM = asap7

# netlist and constraints
export VERILOG_FILES = $(DDU_ROOT)/build/ddu_partition/synth.v
export SDC_FILE = $(DDU_ROOT)/constraints/ddu_partition.sdc
export DDU_SDC = $(SDC_FILE)

# libraries: LVT gives flops, clock buffers, taps and ties
export ASAP7_USE_VT ?= LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PARTITION_WIDTH ?= 114
export PARTITION_HEIGHT ?= 126
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(PARTITION_WIDTH) - 1.08" | bc) $(shell echo "$(PARTITION_HEIGHT) - 1.08" | bc)
export POST_FLOORPLAN_TCL = $(DDU_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DDU_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export TAPCELL_TCL = $(DDU_FLOW)/taps.tcl
export PDN_TCL = $(DDU_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DDU_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(DDU_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DDU_FLOW)/place.tcl
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 4

# clock tree
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(DDU_FLOW)/clock_before.tcl
export POST_CTS_TCL = $(DDU_FLOW)/clock_after.tcl
# each bank's clock buffer, else the size of the nearest leaf
export BANK_CLOCK_BUFFER ?=
export SKIP_CTS_REPAIR_TIMING = 1
export LAYER_PARASITICS_FILE = $(DDU_FLOW)/parasitics.tcl

# routing and finish
export POST_DETAIL_ROUTE_TCL = $(DDU_FLOW)/route.tcl
export ROUTED_HOLD_MARGIN ?= $(HOLD_SLACK_MARGIN)
export ROUTED_SETUP_MARGIN ?= 3
export SKIP_REPORT_METRICS ?= 0
