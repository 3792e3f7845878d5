source [file join [file dirname [info script]] setup.tcl]
load_design cts

set_routing_layers -signal M2-M7 -clock M4-M7
# A quarter off every layer left up to 18 gcell edges of the strip by the notch corner over
# capacity, all of them with free tracks, so the routes keep a tenth in hand.
set_global_routing_layer_adjustment M2-M7 0.1

# global routes, and setup repair on their wires
# Hold waits for the extraction, because these estimates clock the registers 20 to 30 ps later
# against the partitions' pins than the routed wires do, and padded over 1,000 ends that met.
global_route -congestion_report_file $results/route.congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
# Sizing alone: with buffering allowed, one near miss of 0.2 ps brought 8,015 new buffers.
repair_timing -setup -few_cells -skip_buffering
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

# limits and setup on the router's own extraction
# Each round routes its changes and is undone where it loses a check. Every net is extracted in
# full, since the quick pricing of most nets read hold 5 ps better than the full extraction.
set extraction [list -ext_model_file $platform/rcx_patterns.rules -exact]
repair_routed_timing -setup_margin 5 -skip_hold -extract_args $extraction

# hold, and setup where it misses, on sign-off's extraction in both modes
# The router's extraction read the register files' write data 4.5 to 7 ps kinder than sign-off,
# which a 10 ps margin had to cover. On sign-off's extraction the flow reads hold within 0.1 ps
# of sign-off, so the margin is back to the 5 ps that the design keeps in hand.
source [file join [file dirname [info script]] .. common routed_repair.tcl]
set repair [dict create platform $platform sdc $::env(TOP_SDC) spef $results/route.spef hold_margin 5 rounds 3 \
    fillers $fillers route_args [list -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/route.drc.rpt -verbose 1]]
dict set repair repair {
    repair_timing -setup -setup_margin 5 -sequence size,vt_swap,buffer -skip_last_gasp
    repair_timing -hold -hold_margin 5 -hold_missed_only
}
dict set repair label "flow constraints"
read_signoff_parasitics $platform $results/route.spef $::env(TOP_SDC)
repair_on_signoff_extraction $repair

use_mode shift
dict set repair label shift
read_signoff_parasitics $platform $results/route.spef $::env(TOP_SDC)
repair_on_signoff_extraction $repair
save_stage route

# timing of both modes is reported in sessions of their own from route.spef, the last extraction
# of the saved layout
