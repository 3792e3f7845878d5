source [file join [file dirname [info script]] setup.tcl]
load_design place

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# clock nets run on M5 and above, which the platform's estimate for all clock wires overstates
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. common clock.tcl]

# lane buffer clock pins come off the tree, to hang on the register tree once it stands
set lane_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend lane_rams $inst
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] disconnect
        }
    }
}

# root of the core tree in the strip
# The centroid of the L lies inside partition 1, so the root stands in the strip straight above it,
# from where the tree reaches the partitions' north edges and the northwest quarter alike.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set strip_y [ord::dbu_to_microns [[[$block findInst u_part1] getBBox] yMax]]
set root_x [expr {5.0 * $die_width / 12}]
set root_y [expr {($strip_y + $die_height / 2) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clk_root_buffer]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
$root setPlacementStatus PLACED
global_connect
detailed_placement
$root setPlacementStatus FIRM
lassign [$root getLocation] x y
utl::info FLW 965 [format "clock root at (%.1f, %.1f) um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# trees
# The partitions' clock pins are sinks with the insertion delay that their views give.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 25

# each lane buffer on the ungated leaf that clocks most of its own lane's registers, which launch
# its address and data and take its read data, so that no hold padding is needed between them
set leaves [clock_leaf_drivers $block]
foreach ram $lane_rams {
    regexp {^[^.]+} [$ram getName] lane
    set best ""
    set best_count 0
    foreach leaf $leaves {
        set net [[$leaf findITerm Y] getNet]
        set count 0
        foreach load [$net getITerms] {
            if {[string match $lane.* [[$load getInst] getName]]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $net
            set best_count $count
        }
    }
    foreach pin {rclk wclk} {
        [$ram findITerm $pin] connect $best
    }
    utl::info FLW 966 "[$ram getName] clocked from [$best getName] with $best_count registers of $lane"
}

# port delays now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] reports.tcl]
report_stage cts
report_clock_skew -setup -corner slow > $results/cts.skew.txt
report_clock_latency > $results/cts.latency.txt
save_stage cts
