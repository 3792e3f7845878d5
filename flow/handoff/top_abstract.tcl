# the top's abstract as an L, with the link engine's quarter left open on every layer
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    utl::error FLW 980 "the die starts at ([$die xMin], [$die yMin]), not at the origin"
}

# link engine's quarter
# The floorplan marks it with a hard placement blockage in the die's northeast corner and with
# routing obstructions over the same box. Both are removed from this session's copy of the block
# only, so that the abstract carries none of them.
set corners {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        lappend corners [list [$box xMin] [$box yMin]]
        odb::dbBlockage_destroy $blockage
    }
}
if {[llength $corners] != 1} {
    utl::error FLW 981 "expected one hard blockage in the die's northeast corner, found [llength $corners]"
}
lassign [lindex $corners 0] notch_x notch_y
set removed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
        lappend removed [[$box getTechLayer] getName]
        odb::dbObstruction_destroy $obstruction
    }
}

proc microns {value} {
    return [string trimright [string trimright [format %.6f [expr {$value / double($::dbu)}]] 0] .]
}

utl::info FLW 982 "quarter from ([microns $notch_x], [microns $notch_y]) um, its obstructions on [join $removed {, }] left out"

set raw $::env(WORK)/abstract.raw.lef
write_abstract_lef $raw
set file [open $raw]
set lines [split [string trimright [read $file] \n] \n]
close $file

# nothing may reach into the quarter
set layer ""
set shapes 0
set faults {}
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            lassign [lrange $words 1 4] x1 y1 x2 y2
            incr shapes
            if {round($x2 * $dbu) > $notch_x && round($y2 * $dbu) > $notch_y} {
                lappend faults "$layer $x1 $y1 $x2 $y2"
            }
        }
        POLYGON - VIA {
            lappend faults "unexpected shape: [string trim $line]"
        }
    }
}
if {[llength $faults]} {
    utl::error FLW 983 "the abstract reaches into the quarter with [llength $faults] shapes, among them [join [lrange $faults 0 9] {; }]"
}

# outline
# The L is given on the OVERLAP layer, as the last item of OBS. A reader whose technology LEF has no
# such layer drops the rest of OBS at that line, so with the outline last it loses only the L.
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set x [microns $notch_x]
set y [microns $notch_y]
set outline [list "    LAYER OVERLAP ;" "      POLYGON 0 0 $width 0 $width $y $x $y $x $height 0 $height ;"]

set macro [$block getName]
set in_obs 0
set written 0
set out [open $::env(LEF) w]
foreach line $lines {
    if {$line eq "  OBS"} {
        set in_obs 1
    } elseif {$in_obs && $line eq "  END"} {
        puts $out [join $outline \n]
        set in_obs 0
        incr written
    } elseif {$line eq "END $macro" && !$written} {
        puts $out "  OBS\n[join $outline \n]\n  END"
        incr written
    }
    puts $out $line
}
close $out
if {$written != 1} {
    utl::error FLW 984 "the abstract of $macro has no place for its outline"
}
utl::info FLW 985 "outline 0 0 $width 0 $width $y $x $y $x $height 0 $height, $shapes shapes of pins and obstructions, all over the L"
