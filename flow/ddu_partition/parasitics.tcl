source $::env(PLATFORM_DIR)/setRC.tcl

# the clock tree runs on M4 and M5, far below the platform's clock estimate
set_wire_rc -clock -layer M5
