source [file join [file dirname [info script]] setup.tcl]
load_design cts

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global routes, and repair on their wires
global_route -congestion_report_file $results/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -few_cells
repair_timing -hold -hold_margin 5 -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental

# fillers ahead of the wires, since decaps added later can break spacing to them
set fillers {}
foreach vt $vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $results/route.drc.rpt \
    -verbose 1
save_stage route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
# the timer sees the extraction only once it is read back
foreach corner {slow fast} {
    read_spef -corner $corner $results/route.spef
}
source [file join [file dirname [info script]] reports.tcl]
report_stage route
