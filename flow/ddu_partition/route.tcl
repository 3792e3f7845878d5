# the session has no barred cells of its own, and repair took delay cells for port buffers,
# which cost the input registers up to 7 ps of setup
set_dont_use $::env(DONT_USE_CELLS)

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

# the port budgets follow the routed tree
source $::env(DDU_ROOT)/flow/common/clock.tcl
set ::clock_tree_built 1
read_sdc $::env(DDU_SDC)

# the registers on the early leaves go back to LVT, which the repair had undone at a cost of up
# to 10 ps of setup, and their port buffers are sized for the widest margin over setup and hold;
# the repair then leaves both alone
set early {}
foreach inst [$block getInsts] {
    if {[string match *_early [$inst getName]]} {
        lappend early $inst
    }
}
set port_cells [leaf_port_cells $early]
use_low_vt $port_cells
set sizes {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f} {
    lappend sizes ${size}_ASAP7_75t_L ${size}_ASAP7_75t_R
}
set margin [balance_port_buffers $early $sizes]
utl::info FLW 963 [format "input port buffers sized, %.1f ps of slack left" $margin]
set port_cells [get_cells [lmap inst $port_cells {$inst getName}]]
set_dont_touch $port_cells

# the repair times the ports from one reference register for both corners and read the boundary
# paths 3 to 4 ps kinder than sign-off, so it keeps some setup slack in hand
global_route -start_incremental
repair_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
unset_dont_touch $port_cells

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
