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

# repair on the extracted wires, then hold once more under the shift constraints
# Each round routes its changes and is undone where it loses a check. Every net is extracted in
# full, since the quick pricing of most nets read hold 5 ps better than the reports' extraction.
# The shift pass leaves slew and load alone, since under its long period it would buffer core
# paths with the weakest cells and cost them setup in func.
# Hold is repaired to 10 ps: with a margin of 5, sign-off read the register files' write data
# 4.5 ps worse than this extraction at FF (run d1, +0.5 ps).
set extraction [list -ext_model_file $platform/rcx_patterns.rules -exact]
repair_routed_timing -setup_margin 5 -hold_margin 10 -hold_args {-hold_missed_only} -extract_args $extraction
use_mode shift
repair_routed_timing -skip_design -hold_margin 10 -hold_args {-hold_missed_only} -extract_args $extraction
save_stage route

# timing of both modes is reported from this extraction in sessions of their own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
