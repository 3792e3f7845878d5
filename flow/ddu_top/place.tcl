source [file join [file dirname [info script]] setup.tcl]
load_design floorplan

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set density 0.6

# a first placement gives the flops the places that the chains follow
global_placement -density $density
source [file join [file dirname [info script]] scan.tcl]

# port buffers, scan outputs included now that they switch
buffer_ports

global_placement -timing_driven -density $density

# spare cells, about 1.4% of the placed cells, over the northwest area and the strip
source [file join [file dirname [info script]] .. common spares.tcl]
# The top's fixes go through the registers block, whose words a fix masks or forces bit by bit,
# and the response fix of release 1.4 took every OR2x2 and most AND2x2 and INVx1 of the groups
# around it, leaving patch gates 95 to 154 um from INVx1 drivers (run r7). Each top group so
# carries six AND2x2 and OR2x2 and three INVx1, where the partition's carry four and two.
foreach {kind copies} {and 6 or 6 inv 3} {
    lset ::spare_mix [expr {[lsearch -exact $::spare_mix $kind] + 2}] $copies
}
add_spare_groups 19 clk ddu_partition

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] reports.tcl]
report_stage place
save_stage place
