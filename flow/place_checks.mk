# checks at the end of placement: every object that the constraints name exists, every endpoint
# and port is timed, the placement and its macros are legal and every supply pin is connected

# $(call check_place,DATABASE,SDC,LIBERTY FILES,LOG PREFIX), once in each mode of the constraints
PLACE_CHECK_MODES ?= flow func shift
check_place = for mode in $(PLACE_CHECK_MODES); do \
    env DATABASE=$(1) SDC=$(2) LIBS="$(3)" SIGNOFF_MODE=$$mode $(PNR_SCRIPT) flow/common/check_place.tcl \
      > $(4).$$mode.log 2>&1 || { grep -E "FLW-095" $(4).$$mode.log || tail -20 $(4).$$mode.log; \
      echo "placement checks failed in mode $$mode, see $(4).$$mode.log"; exit 1; }; \
  done

# each check seen failing on a planted fault, from the placed partition as it stands
PLACE_FAULTS_DIR := $(BUILD)/checks/place_faults

.PHONY: check-place-faults

check-place-faults:
	python3 tests/place_faults.py --database $(PART_RESULTS)/3_place.odb --sdc $(PART_SDC) --out $(PLACE_FAULTS_DIR) \
	  --plant '$(PNR_SCRIPT)' \
	  --check '$(call check_place,{database},{sdc},$(SLOW_CELL_LIBS) $(PART_MACRO_LIBS),{log})'
