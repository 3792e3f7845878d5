source [file join [file dirname [info script]] setup.tcl]
load_design place

# one global route of the placement, for congestion at the notch corner and in the strip, and
# for timing on routed wire estimates
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $results/groute.congestion.rpt
write_guides $results/groute.guide

estimate_parasitics -global_routing
source [file join [file dirname [info script]] reports.tcl]
report_stage groute
save_stage groute
