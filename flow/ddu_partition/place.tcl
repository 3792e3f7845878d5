# the flow sets no barred cells in this session, and repair then takes the weak xp cells
set_dont_use $::env(DONT_USE_CELLS)

source $::env(DDU_ROOT)/flow/ddu_partition/port_registers.tcl
set direct [direct_outputs [ord::get_db_block] SDFHx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_L]
utl::info FLW 947 "$direct output registers drive their port buffers straight"
global_connect

# setup repair on the placed netlist; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
