# timing on the router's wires, each corner with the extracted parasitics; extraction alone
# leaves the timer on estimates, so the parasitics go through a SPEF
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# hold padding before routing was set on estimated wires, which missed the input ports by a
# few ps at the fast corner; repair both checks again on the routed wires
proc connections {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
        }]]
    }
    return $found
}

set block [ord::get_db_block]
set before [connections $block]
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

# nets whose cells or pins changed lose their wires and are routed again
set changed 0
dict for {name pins} [connections $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
utl::info FLW 960 "$changed nets changed by the repair after routing"
detailed_route {*}$::all_args
