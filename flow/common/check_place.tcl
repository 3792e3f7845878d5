foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set faults 0

# runs a command quietly and returns its warnings and errors, an error of its own included
proc complaints {command} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
        append text "\nError: $message"
    }
    set found {}
    set keep 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\[(WARNING|ERROR|CRITICAL)|(Warning|Error):)} $line]} {
            set keep 1
        } elseif {![string match " *" $line]} {
            set keep 0
        }
        if {$keep && [string trim $line] ne ""} {
            lappend found $line
        }
    }
    return $found
}

# each warning or error, with the first few objects that it names
proc report_fault {kind lines} {
    set listed 0
    set skipped 0
    foreach line $lines {
        if {![string match " *" $line]} {
            if {$skipped} {
                utl::warn FLW 950 "$kind: $skipped more"
            }
            set listed 0
            set skipped 0
        } elseif {[incr listed] > 5} {
            incr skipped
            continue
        }
        utl::warn FLW 950 "$kind: [string trim $line]"
    }
    if {$skipped} {
        utl::warn FLW 950 "$kind: $skipped more"
    }
    incr ::faults
}

# constraints: every object named must exist
set found [complaints {read_sdc $::env(SDC)}]
if {[llength $found]} {
    report_fault constraints $found
}

# every endpoint and port timed
set found [complaints {check_setup -verbose}]
if {[llength $found]} {
    report_fault timing $found
}

# legal placement
set found [complaints {check_placement -verbose}]
if {[llength $found]} {
    report_fault placement $found
}

# macros placed, inside the core, apart, on the rows and with their pins on tracks
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 1]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        report_fault macro [list "$name is not placed"]
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        report_fault macro [list "$name lies outside the core"]
    }
    if {([$box yMin] - $row_origin) % $row_height != 0} {
        report_fault macro [list "$name is off the row grid at y [ord::dbu_to_microns [$box yMin]]"]
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$geometry getTechLayer]
        set grid [$block findTrackGrid $layer]
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set tracks [$grid getGridY]
        } else {
            set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set tracks [$grid getGridX]
        }
        if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    if {[llength $off_track]} {
        report_fault macro [list "$name has [llength $off_track] pins off their tracks, [lindex $off_track 0] first"]
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    foreach second [lrange $macros [expr {$i + 1}] end] {
        if {![$first isPlaced] || ![$second isPlaced]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            report_fault macro [list "[$first getName] overlaps [$second getName]"]
        }
    }
}

# supply pins on supply nets of their own kind
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    report_fault supply [linsert [lmap pin $loose { string cat "  " $pin }] 0 \
        "[llength $loose] supply pins unconnected or on the wrong net"]
}

if {$faults} {
    utl::error FLW 951 "$faults placement checks failed"
}
utl::info FLW 952 "placement checks passed: constraints, timing setup, placement, [llength $macros] macros, supply pins"
