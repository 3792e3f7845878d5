proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 901 "no port bits of $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc interleave {first second} {
    set joined {}
    foreach a $first b $second {
        lappend joined {*}[concat $a $b]
    }
    return $joined
}

# the nearest track of the layer to a point along the edge
proc snap_to_track {layer_name position} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set dbu [ord::microns_to_dbu $position]
    set best ""
    foreach track [$grid getGridX] {
        if {$best eq "" || abs($track - $dbu) < abs($best - $dbu)} {
            set best $track
        }
    }
    return [ord::dbu_to_microns $best]
}

proc place_edge_pin {name edge layer position} {
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : [ord::dbu_to_microns [$die yMin]]}]
    set x [snap_to_track $layer $position]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# places evenly over a stretch of an edge, in list order from west to east
proc spread {names from to} {
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set index 0
    set wanted {}
    foreach name $names {
        lappend wanted [list $name [expr {$from + ($index + 0.5) * $step}]]
        incr index
    }
    return $wanted
}

proc spread_pins {names edge layer from to} {
    foreach item [spread $names $from $to] {
        place_edge_pin [lindex $item 0] $edge $layer [lindex $item 1]
    }
}

# pins at wanted places along an edge, pushed east where they would come closer than step
proc place_pins_at {wanted edge layer step} {
    set previous ""
    foreach item [lsort -real -index 1 $wanted] {
        lassign $item name position
        if {$previous ne "" && $position < $previous + $step} {
            set position [expr {$previous + $step}]
        }
        place_edge_pin $name $edge $layer $position
        set previous $position
    }
}

proc check_all_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose]} {
        utl::error FLW 902 "ports left without a place: $loose"
    }
}
