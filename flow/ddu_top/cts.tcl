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

# lane buffers on the tree
# Each lane buffer is clocked beside an ungated leaf that clocks its own lane's registers, which
# launch its address and data and take its read data, so that little hold padding is needed
# between them. Of the leaves within 40 um of the macro's clock pins the one with the most of
# these registers is taken, else the nearest, since a long wire would clock the macro late. A
# buffer of its own beside the macro, fed from the net ahead of that leaf, keeps the macro's
# clock pins off the slew at the leaf's registers. It is a strong one, since the two clock pins
# take 50 fF, on which a BUFx4 clocked the macro 90 ps after the hash registers that write it.
set leaves [clock_leaf_drivers $block]
foreach ram $lane_rams {
    set name [$ram getName]
    regexp {^[^.]+} $name lane
    lassign [[$ram findITerm rclk] getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        set net [[$leaf findITerm Y] getNet]
        set count 0
        foreach load [$net getITerms] {
            if {[string match $lane.* [[$load getInst] getName]]} {
                incr count
            }
        }
        if {!$count} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set near [expr {$distance < [ord::microns_to_dbu 40.0]}]
        set score [list $near [expr {$near ? $count : -$distance}]]
        if {$best eq "" || [lindex $score 0] > [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
            set best $net
            set best_score $score
            set best_count $count
            set best_distance $distance
        }
    }
    set feed [[[driver_of $best] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${lane}_ram_clock_buffer]
    set ram_clock [odb::dbNet_create $block ${lane}_ram_clock]
    $ram_clock setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $ram_clock
    foreach pin {rclk wclk} {
        [$ram findITerm $pin] connect $ram_clock
    }
    $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 2.0]}] $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 966 [format "%s clocked beside %s with %d registers of %s, %.1f um away" $name [$best getName] \
        $best_count $lane [ord::dbu_to_microns $best_distance]]
}
global_connect
estimate_parasitics -placement

# port delays now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# worst slack at the fast corner for hold and at the slow one for setup
proc worst_hold {args} {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return 1000.0
    }
    return [get_property [lindex $paths 0] slack]
}

proc worst_setup {args} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return 1000.0
    }
    return [get_property [lindex $paths 0] slack]
}

# input and salting registers on an early branch
# The loader's data may change right at the mean clock arrival, while the T0 registers sit behind
# their clock gates on late leaves, so hold at the fast corner would take some hundreds of buffers
# on the pins' paths. Clocking T0 alone earlier only moves that padding to its single gate of
# salting into T1, so the clock gates of T0 and T1 are clocked together from an early branch of
# their own: one strong buffer fed from the tree net above them that leaves the data paths into
# or out of these registers least short of hold in all, and one buffer for each lane's pair of
# gates. T1 feeds the carry-save tree, whose shortest paths take the earlier launch. The T0
# registers are port registers, which sign-off holds within 5% of the period (47.6 ps at
# 1.050 GHz) of the mean clock arrival, so each lane's buffer is sized to clock them no more than
# 20 ps early at the slow corner on these estimates, and a feed that can't keep every lane within
# that is not taken. A lane read 45 ps early here came out 59 ps early on the routed wires, and
# with the spare flops on the tree a lane held to 30 ps came out 50.1 ps early. The pins keep 20 ps of setup there
# on placement estimates. Their paths are a gate or two, and the one that limits, TVALID into the
# gates' enables, is left to setup repair.

# registers clocked by a gate, through the buffers that the tree put behind it
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend registers $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

# total hold shortfall of the data ends, the scan chains' aside, which take their own padding
proc data_hold_shortfall {args} {
    set shortfall 0.0
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max 0 {*}$args] {
        if {[get_name [get_property $path endpoint]] ne "SI"} {
            set shortfall [expr {$shortfall - [get_property $path slack]}]
        }
    }
    return $shortfall
}

# mean of a pin's early and late clock arrival at a corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        utl::error FLW 970 "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set lanes {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_input\.gen_pin_gate\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane] ||
        [regexp {^u_hash([0-9]+)\.u_t1_gate\.} [$inst getName] -> lane]} {
        dict lappend lanes $lane $inst
    }
}
set into {}
set out_of {}
set port_clocks {}
set registers 0
set gates {}
set sources {}
set feeds {}
set x 0
set y 0
dict for {lane pair} $lanes {
    foreach gate $pair {
        lappend into [sta::db_to_sta_pin [$gate findITerm ENA]]
        foreach register [gated_registers $gate] {
            lappend into [sta::db_to_sta_pin [$register findITerm D]]
            lappend out_of [sta::db_to_sta_pin [$register findITerm CLK]]
            if {[string match u_input* [$gate getName]]} {
                dict lappend port_clocks $lane [sta::db_to_sta_pin [$register findITerm CLK]]
            }
            incr registers
        }
        lassign [$gate getLocation] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
        set source [[$gate findITerm CLK] getNet]
        lappend gates $gate
        lappend sources $source

        # the tree nets above the gate
        set net $source
        for {set level 1} {$level <= 8} {incr level} {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            if {$net ni $feeds} {
                lappend feeds $net
            }
        }
    }
}

estimate_parasitics -placement
set earliest [expr {[mean_clock_arrival clk slow] - 20.0}]
set best_feed ""
set best_shortfall [expr {[data_hold_shortfall -to $into] + [data_hold_shortfall -from $out_of]}]
set best_setup [worst_setup -to $into]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] u_input_early_clock_buffer]
set early [odb::dbNet_create $block u_input_early_clock]
$early setSigType CLOCK
[$root findITerm Y] connect $early
$root setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
$root setPlacementStatus PLACED
set branches {}
set branch_of {}
dict for {lane pair} $lanes {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] u_input_early_clock_buffer$lane]
    set net [odb::dbNet_create $block u_input_early_clock$lane]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $early
    [$buffer findITerm Y] connect $net
    set lane_x 0
    set lane_y 0
    foreach gate $pair {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
        lassign [$gate getLocation] gate_x gate_y
        incr lane_x $gate_x
        incr lane_y $gate_y
    }
    $buffer setLocation [expr {$lane_x / [llength $pair]}] [expr {$lane_y / [llength $pair]}]
    $buffer setPlacementStatus PLACED
    dict set branch_of $lane $buffer
    lappend branches $buffer $net
}

# each lane's buffer, strongest first, as early as the port skew lets it be
proc size_lanes {} {
    global branch_of port_clocks earliest db
    set sizes {}
    dict for {lane buffer} $branch_of {
        set fits 0
        foreach size {BUFx12f BUFx8 BUFx4 BUFx3 BUFx2} {
            $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_L]
            estimate_parasitics -placement
            set first [tcl::mathfunc::min {*}[lmap pin [dict get $port_clocks $lane] { clock_arrival $pin slow }]]
            if {$first >= $earliest} {
                set fits 1
                break
            }
        }
        if {!$fits} {
            return ""
        }
        dict set sizes $lane $size
    }
    return $sizes
}

foreach feed $feeds {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $feed
    set sizes [size_lanes]
    if {$sizes eq ""} continue
    set shortfall [expr {[data_hold_shortfall -to $into] + [data_hold_shortfall -from $out_of]}]
    set setup [worst_setup -to $into]
    if {$setup >= 20.0 && $shortfall < $best_shortfall} {
        set best_feed $feed
        set best_shortfall $shortfall
        set best_setup $setup
        set best_sizes $sizes
    }
}
[$root findITerm A] disconnect
if {$best_feed ne ""} {
    [$root findITerm A] connect $best_feed
    dict for {lane size} $best_sizes {
        [dict get $branch_of $lane] swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    }
    set fed [$best_feed getName]
} else {
    foreach gate $gates source $sources {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $source
    }
    foreach {buffer net} $branches {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $early
    set fed "their own leaves"
}
utl::info FLW 969 [format "%d T0 and T1 clock gates of %d registers fed from %s, data paths into or out of them %.0f ps short of hold in all, setup %.1f ps into them" \
    [llength $gates] $registers $fed $best_shortfall $best_setup]

global_connect

# the mean arrival again, now that the T0 registers have moved
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partitions on the tree
# The tree builder balances each partition by the longest clock tree path of its model, while
# the partition's port budgets count from the mean arrival of its registers, which can lie far
# earlier. A short chain of buffers beside each partition's clock pin then clocks it later, by
# the length that best evens the hold slack at the fast corner on both sides of its boundary:
# the paths into its pins, and those from its pins to the top's ports. The paths from its pins
# to the top's registers are left out, since their port registers take hold cells in any case.
proc boundary_hold {name} {
    set cell [get_cells $name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    estimate_parasitics -placement
    return [list [worst_hold -to $inputs] [worst_hold -through $outputs -to [all_outputs]]]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ddu_partition"} {
        lappend partitions $inst
    }
}
foreach part $partitions {
    set name [$part getName]
    regexp {[0-9]+$} $name k
    set pin [$part findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set source [$pin getNet]

    # chains of none to eight equal buffers, the most even kept
    lassign [boundary_hold $name] into out_of
    set best [list 2 0]
    set best_slack [expr {min($into, $out_of)}]
    set best_sides [list $into $out_of]
    foreach size {2 4} {
        set chain {}
        set net $source
        for {set length 1} {$length <= 8} {incr length} {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx${size}_ASAP7_75t_L] ${name}_clock_delay$length]
            set next [odb::dbNet_create $block ${name}_clock$length]
            $next setSigType CLOCK
            $pin disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $next
            $pin connect $next
            $buffer setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 1.0]}]
            $buffer setPlacementStatus PLACED
            lappend chain $buffer $next
            set net $next
            lassign [boundary_hold $name] into out_of
            if {min($into, $out_of) > $best_slack} {
                set best [list $size $length]
                set best_slack [expr {min($into, $out_of)}]
                set best_sides [list $into $out_of]
            }
        }
        $pin disconnect
        foreach {buffer next} $chain {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $next
        }
        $pin connect $source
    }

    lassign $best size length
    set net $source
    for {set index 1} {$index <= $length} {incr index} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx${size}_ASAP7_75t_L] ${name}_clock_delay$index]
        set next [odb::dbNet_create $block ${name}_clock$index]
        $next setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $pin connect $next
        $buffer setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 1.0]}]
        $buffer setPlacementStatus PLACED
        [$block findGroup port_stage$k] addInst $buffer
        set net $next
    }
    utl::info FLW 968 [format "%s clock through %d BUFx%s, hold slack %.1f ps into it and %.1f ps from it to the ports" \
        $name $length $size {*}$best_sides]
}

global_connect
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] reports.tcl]
report_stage cts
report_clock_skew -setup -corner slow > $results/cts.skew.txt
report_clock_latency > $results/cts.latency.txt

# hold in shift
# Shift has its own port references and bypasses the reset synchronizers, so a second pass with
# its constraints pads the ends that miss there.
use_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts.shift
save_stage cts
