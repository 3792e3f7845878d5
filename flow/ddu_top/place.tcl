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

# spare cells, about 1% of the placed cells, over the northwest area and the strip
source [file join [file dirname [info script]] .. common spares.tcl]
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
