source $::env(DDU_ROOT)/flow/common/pins.tcl

# a first placement gives the flops the places that the chains follow
global_placement -density $::env(PLACE_DENSITY)
source $::env(DDU_ROOT)/scripts/scan_stitch.tcl
