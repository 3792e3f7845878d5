# equivalence of each level's netlists with the RTL

# The netlists are read as they stand and are not prerequisites, so that a proof never starts the
# layout flow. A missing netlist fails the proof.
EQUIV_DIR := $(BUILD)/equiv

# the partition in capture mode, with its stitched scan outputs left out of both designs
PART_EQUIV_LIBS = $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS)
PART_EQUIV_OPTIONS := --clock clk --constant scan_en=0 --remove-port scan_out

# the top around its partitions, which are compared at their pins
TOP_EQUIV_LIBS = $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS)
# The lane buffers' head record reads a front queue by a two-bit pointer over three entries, and the RTL
# gives x at the fourth, which no state reaches: each pointer is reset to 0 and steps 0, 1, 2, 0. The
# proof takes that x, the only one of the top's RTL, as any value.
TOP_EQUIV_OPTIONS := --clock clk --clock ring_clk --constant scan_en=0 --blackbox $(PART) \
  --x-only 'u_buffer*.head_record'
# The routed top's proofs start from both resets and hold for every state that follows them, with
# the registers that no reset sets taken as any value after it: from any state at all, the proof
# found no relation between the registers of the routed ECO netlist and the RTL. Its stitched
# scan outputs are left out of both designs, as at the partition.
TOP_ROUTED_EQUIV_OPTIONS := $(TOP_EQUIV_OPTIONS) --reset rst_n=0 --reset ring_rst_n=0 --remove-port scan_out
# The proof chooses its search by its time budget (tools/README.rst): from both resets the routed
# ECO netlist was undecided after 1286 s with 1800 s, and proved in 50 s with 2400 s.
equiv-top-eco equiv-top-metal: EQUIV_WALL = 2400

.PHONY: equiv-partition-place equiv-partition-final equiv-top-synth

equiv-partition-place:
	$(call equivalence,$(PART),$(PART_RTL),$(PART_DIR)/place.v,$(PART_EQUIV_LIBS),$(EQUIV_DIR)/partition_place) \
	  $(PART_EQUIV_OPTIONS)

equiv-partition-final:
	$(call equivalence,$(PART),$(PART_RTL),$(PART_DIR)/final.v,$(PART_EQUIV_LIBS),$(EQUIV_DIR)/partition_final) \
	  $(PART_EQUIV_OPTIONS)

equiv-top-synth:
	$(call equivalence,$(TOP),$(TOP_SYNTH_RTL),$(TOP_DIR)/synth.v,$(TOP_EQUIV_LIBS),$(EQUIV_DIR)/top_synth) \
	  $(TOP_EQUIV_OPTIONS)
