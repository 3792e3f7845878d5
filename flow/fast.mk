# 1.150 GHz speed grade: a base of its own at 0.869 ns, built by the base flow in a folder of its own,
# with the saturating counters in its RTL

FAST_BUILD := $(BUILD)/fast
FAST_PERIOD := 869
FAST_RTL_DEFINES := rtl/revision/saturating_counters.sv

# SLVT joins repair at both levels, and each bank's clock buffer is sized for the two clock pins
# that it drives, since the leaf's size left a slow edge that delayed the banks' read data
FAST_SETTINGS = CLOCK_PERIOD=$(FAST_PERIOD) GRADE_RTL='$(FAST_RTL_DEFINES)' \
  ASAP7_USE_VT='LVT RVT SLVT' TOP_VTS='L R SL' BANK_CLOCK_BUFFER=BUFx16f_ASAP7_75t_L

# $(call fast,TARGETS): targets of the base flow and checks, in the grade's folder
fast = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) $(FAST_SETTINGS) $(1)

.PHONY: gds-partition-fast gds-top-fast signoff-partition-fast signoff-top-fast equiv-partition-fast equiv-top-fast \
  check-scan-fast check-floorplan-fast check-flat-timing-fast check-spares-fast

gds-partition-fast:
	$(call fast,route-partition gds-partition views-partition)

gds-top-fast:
	$(call fast,route-top gds-top)

signoff-partition-fast:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/ddu_partition.toml -D variant=fast

signoff-top-fast:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/ddu_top.toml -D variant=fast

equiv-partition-fast:
	$(call fast,equiv-partition-final)

equiv-top-fast:
	$(call fast,equiv-top-synth)

check-scan-fast:
	$(call fast,check-scan-partition check-scan-top)

check-floorplan-fast:
	$(call fast,check-floorplan-partition check-floorplan-partition-routed)
	$(call fast,check-floorplan-top CHECK_TOP_DEF=$(FAST_BUILD)/$(TOP)/route.def)

# from the grade's sign-off runs alone, with SLVT
FLAT_FAST_TOP_RUN = $(BUILD)/signoff/$(TOP)-fast
FLAT_FAST_PART_RUN = $(BUILD)/signoff/$(PART)-fast

check-flat-timing-fast:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(CHECK_DIR)/flat_fast FLAT_CLOCK_PERIOD=$(FAST_PERIOD) \
	  FLAT_CELLS_slow='$$(ECO_SLOW_CELL_LIBS)' FLAT_CELLS_fast='$$(ECO_FAST_CELL_LIBS)' \
	  FLAT_TOP_NETLIST=$(FLAT_FAST_TOP_RUN)/layout/final.v FLAT_PART_NETLIST=$(FLAT_FAST_PART_RUN)/layout/final.v \
	  FLAT_TOP_SPEF_slow=$(FLAT_FAST_TOP_RUN)/parasitics/SS.spef FLAT_TOP_SPEF_fast=$(FLAT_FAST_TOP_RUN)/parasitics/FF.spef \
	  FLAT_PART_SPEF_slow=$(FLAT_FAST_PART_RUN)/parasitics/SS.spef FLAT_PART_SPEF_fast=$(FLAT_FAST_PART_RUN)/parasitics/FF.spef

check-spares-fast:
	$(call fast,check-spares-base)
