# Worst setup paths of one top sign-off run, pin by pin, for scripts/metal_paths.py. A run given
# ENDPOINTS times the endpoints of another run's file, each by its own worst path and by the
# other run's path through the same pins.
foreach file [list {*}$::env(LIBS) $::env(DATABASE) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        puts "fault: missing $file"
        exit 1
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Sign-off's constraints as its timer held them, which write_sdc gave in ns and fF whatever the
# libraries read here set.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set run $::env(RUN)
set period [[get_clocks clk] period]
set scene [sta::cmd_scene]
set output [open $::env(PATHS) w]

proc ps {seconds} {
    format %.4f [expr {$seconds * 1e12}]
}

# one pin: arrival, edge, net, cell, direction and, on a driver, its net's pin and wire load in fF
proc pin_row {pin arrival edge} {
    global scene
    set net [$pin net]
    set direction [sta::pin_direction $pin]
    set pin_load -
    set wire_load -
    if {$net ne "NULL" && $direction eq "output"} {
        set pin_load [format %.4f [expr {[$net pin_capacitance $scene max] * 1e15}]]
        set wire_load [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]]
    }
    list [get_full_name $pin] [ps $arrival] $edge [expr {$net eq "NULL" ? "-" : [get_full_name $net]}] \
        [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}] \
        $direction $pin_load $wire_load
}

# The clock pins take their rising arrival, late on the launch side and early on the capture
# side, since every register here takes the rising edge through buffers and clock gates.
proc clock_rows {pins min_max} {
    lmap pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
        pin_row $pin [sta::Path_arrival $path] rise
    }
}

proc write_path {kind path_end} {
    global output run period
    set end [get_full_name [$path_end pin]]
    set pins [lreverse [sta::Path_pins [$path_end path]]]
    set data [lmap point [get_property $path_end points] {
        pin_row [get_property $point pin] [sta::Path_arrival $point] \
            [expr {[sta::Path_edge $point] eq "^" ? "rise" : "fall"}]
    }]

    # an input port launches at its input delay, with no clock pin of its own
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
        set launch {}
        set launch_pin [get_full_name $start]
        set launch_arrival [lindex $data 0 1]
    } else {
        set index [lsearch -exact $pins $start]
        set launch [clock_rows [lrange $pins 0 [expr {$index - 1}]] max]
        lassign [lindex $launch end] launch_pin launch_arrival
    }
    set capture [clock_rows [lreverse [sta::Path_pins [$path_end target_clk_path]]] min]

    # uncertainty and reconvergence credit together, as what the required time leaves
    set capture_arrival [$path_end target_clk_delay]
    set credit [expr {[$path_end data_required_time] - $period - $capture_arrival + [$path_end margin]}]
    puts $output [join [list path $run $kind $end $launch_pin [ps [$path_end slack]] \
        $launch_arrival [ps $capture_arrival] [ps [$path_end data_arrival_time]] [ps $credit] \
        [ps [$path_end margin]]] \t]
    foreach side {launch data capture} {
        set index 0
        foreach row [set $side] {
            puts $output [join [list $side $run $kind $end $index {*}$row] \t]
            incr index
        }
    }
}

if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    # the other run's endpoints, and the launch pin and the pins and edges of its paths
    set file [open $::env(ENDPOINTS)]
    set ends {}
    set starts {}
    set throughs {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        lassign $fields record other kind end index pin arrival edge net cell direction
        if {$kind ne "worst"} continue
        if {$record eq "path"} {
            lappend ends $end
            dict set starts $end [lindex $fields 4]
        } elseif {$record eq "data" && $direction eq "input" && $cell ne "port" && $pin ne $end} {
            dict lappend throughs $end $edge $pin
        }
    }
    close $file
    if {![llength $ends]} {
        puts "fault: no path in $::env(ENDPOINTS)"
        exit 1
    }
    foreach end $ends {
        set worst [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1]
        if {![llength $worst]} {
            puts "fault: no setup path to $end"
            exit 1
        }
        write_path worst [lindex $worst 0]
        set through {}
        if {[dict exists $throughs $end]} {
            foreach {edge pin} [dict get $throughs $end] {
                lappend through -${edge}_through [get_pins $pin]
            }
        }
        set start [dict get $starts $end]
        set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
        set same [find_timing_paths -path_delay max -from $from {*}$through \
            -to [get_pins $end] -group_path_count 1]
        if {![llength $same]} {
            puts "fault: no path through the pins of the other run's path to $end"
            exit 1
        }
        write_path same [lindex $same 0]
    }
} else {
    set count $::env(COUNT)
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$count - 1}]]
    if {[llength $ends] < $count} {
        puts "fault: [llength $ends] setup endpoints, $count asked for"
        exit 1
    }
    foreach path_end $ends {
        write_path worst $path_end
    }
}
close $output
puts "$run: [llength $ends] endpoints, worst setup [ps [sta::worst_slack_cmd max]] ps"
