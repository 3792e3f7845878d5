source [file join [file dirname [info script]] .. common pins.tcl]

# west edge, from the strip northwards on M4
# Clock and core reset face the strip, where the clock tree's root stands. The test pins come
# next, below the loader. The ring and its clock take the top of the edge.
set west_groups [list \
    [list clk rst_n] \
    [concat scan_en test_mode [interleave [bus_bits scan_in] [bus_bits scan_out]]] \
    [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus_bits s_axis_tuser] [bus_bits s_axis_tdata]] \
    [concat ring_clk ring_rst_n ring_in_valid ring_in_ready [bus_bits ring_in_data] \
        ring_out_valid ring_out_ready [bus_bits ring_out_data]]]
set west_count [llength [concat {*}$west_groups]]
set west_low [expr {$strip_y + 2.0}]
set west_high [expr {$die_height - 2.0}]
set group_gap 2.0
set track 0.048
set west_pitch [expr {int(($west_high - $west_low - 3 * $group_gap) / $west_count / $track) * $track}]
if {$west_pitch < 2 * $track} {
    utl::error FLW 940 "west edge: $west_count pins do not fit at two M4 tracks apart"
}
set y [expr {round(($west_low - 0.012) / $track) * $track + 0.012}]
foreach group $west_groups {
    foreach name $group {
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
        set last $y
        set y [expr {$y + $west_pitch}]
    }
    set y [expr {$y + round($group_gap / $track) * $track}]
}
utl::info FLW 941 [format "west edge: %d pins %.3f um apart from y = %.3f to %.3f" \
    $west_count $west_pitch $west_low $last]

# south edge, each stack's streams under its own partition on M5
# Each port takes the M5 track nearest the partition pin that drives or takes it, so that the
# wire through its port buffer runs straight down. A taken track moves the port one track east.
set taken {}
for {set k 0} {$k < 4} {incr k} {
    set inst [$block findInst u_part$k]
    foreach name [concat uk${k}_valid uk${k}_ready [bus_bits uk${k}_data] \
                      im${k}_valid im${k}_ready [bus_bits im${k}_data]] {
        regsub "^(uk|im)$k" $name {\1} pin
        set box [[$inst findITerm $pin] getBBox]
        set x [ord::microns_to_dbu [snap_to_track M5 [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]]
        while {[dict exists $taken $x]} {
            incr x [ord::microns_to_dbu $track]
        }
        dict set taken $x 1
        place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary
    }
}

check_all_pins_placed
