# the session has no barred cells of its own, and repair took delay cells for port buffers,
# which cost the input registers up to 7 ps of setup
set_dont_use $::env(DONT_USE_CELLS)

# timing on sign-off's extraction of the router's wires, each corner from one SPEF, and the port
# budgets from the routed tree
source $::env(DDU_ROOT)/flow/common/routed_repair.tcl
source $::env(DDU_ROOT)/flow/common/clock.tcl
set ::clock_tree_built 1
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_signoff_parasitics $::env(PLATFORM_DIR) $spef $::env(DDU_SDC)

set block [ord::get_db_block]
set before [routed_net_pins $block]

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

# hold padding before routing was set on estimated wires, which missed the input ports by a
# few ps at the fast corner; both checks are repaired again on the routed wires
# The repair times the ports from one reference register for both corners, where sign-off
# chooses one a corner, so its port paths can read several ps either side of sign-off's, and it
# keeps some setup slack in hand.
# Later rounds pad only the ends under the margin, since the first keeps some hold in hand at
# ends that meet, and again in each round that repeats it (534 buffers a round).
set repair [dict create label partition platform $::env(PLATFORM_DIR) sdc $::env(DDU_SDC) spef $spef \
    hold_margin $::env(ROUTED_HOLD_MARGIN) rounds 3 fillers {} route_args $::all_args before $before]
dict set repair repair {
    repair_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
}
dict set repair again {
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only
}
repair_on_signoff_extraction $repair
unset_dont_touch $port_cells
