source $::env(DDU_ROOT)/flow/common/pins.tcl

# a first placement gives the flops the places that the chains follow
global_placement -density $::env(PLACE_DENSITY)

# port registers stand beside their pins, because a register across the die from its pin takes
# the whole 150 ps boundary budget in wire; they stay fixed through global placement
source $::env(DDU_ROOT)/flow/ddu_partition/port_registers.tcl
set block [ord::get_db_block]
set south [line_up $block south 6 2]
set north [line_up $block north 6 2]
utl::info FLW 944 "$south port registers lined up along the south edge, $north along the north edge"

source $::env(DDU_ROOT)/scripts/scan_stitch.tcl
