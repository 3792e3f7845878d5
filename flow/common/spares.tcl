# Spare-cell groups for a later metal-only fix. Each group sits at one spot of the
# standard-cell area, with its inputs on two tie-low cells; the detailed placer
# legalizes it. Gates and ties are dont_touch so that repair neither sizes nor removes
# them. The flop keeps its clock on the core clock and stays touchable, because the
# tree builder stops on a dont_touch sink. It is a scan flop with its data, scan input and
# scan enable on the ties, so that a fix can stitch it into a chain by wiring alone.

set ::spare_mix {
    inv  INVx1   2
    nand NAND2x1 2
    nor  NOR2x1  2
    and  AND2x2  4
    or   OR2x2   4
    aoi  AOI21x1 1
    oai  OAI21x1 1
    mux  AO22x1  1
    xor  XOR2x1  1
    dff  SDFHx1  2
}
set ::spare_vt L

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} {
        utl::error FLW 1100 "no master ${name}_ASAP7_75t_$::spare_vt for the spare cells"
    }
    return $master
}

# spots on a fine grid inside rows, clear of blocks, macros, fences and blockages
proc spare_candidates {block pitch row_stride above_master} {
    set keepout [ord::microns_to_dbu 3.0]
    set boxes {}
    set floor 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[[$inst getMaster] getName] eq $above_master && [$box yMax] > $floor} {
                set floor [$box yMax]
            }
            lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set rows {}
    set index 0
    foreach row [$block getRows] {
        if {[incr index] % $row_stride} continue
        set box [$row getBBox]
        if {[$box yMin] < $floor} continue
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set step [ord::microns_to_dbu $pitch]
    set width [ord::microns_to_dbu 8.0]
    set spots {}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        for {set x [expr {$x0 + $step / 2}]} {$x + $width < $x1} {incr x $step} {
            set clear 1
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x + $width > $bx0 && $x < $bx1 && $y1 > $by0 && $y0 < $by1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend spots [list $x $y0]
            }
        }
    }
    return $spots
}

# farthest-point picks spread the groups evenly over the area the spots cover
proc spread_spots {spots count} {
    set n [llength $spots]
    if {$n < $count} {
        utl::error FLW 1101 "$n places for $count spare groups"
    }
    set sx 0.0
    set sy 0.0
    foreach spot $spots {
        set sx [expr {$sx + [lindex $spot 0]}]
        set sy [expr {$sy + [lindex $spot 1]}]
    }
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    set best -1
    set distance {}
    set index 0
    foreach spot $spots {
        set d [expr {hypot([lindex $spot 0] - $cx, [lindex $spot 1] - $cy)}]
        if {$best < 0 || $d < [lindex $distance $best]} {
            set best $index
        }
        lappend distance 1e30
        incr index
    }
    set picked [list $best]
    while {[llength $picked] < $count} {
        set last [lindex $spots [lindex $picked end]]
        set far -1
        set index 0
        foreach spot $spots {
            set d [expr {hypot([lindex $spot 0] - [lindex $last 0], [lindex $spot 1] - [lindex $last 1])}]
            if {$d < [lindex $distance $index]} {
                lset distance $index $d
            }
            if {$far < 0 || [lindex $distance $index] > [lindex $distance $far]} {
                set far $index
            }
            incr index
        }
        lappend picked $far
    }
    return [lmap index $picked {lindex $spots $index}]
}

# with above_master, the groups stay above the highest block of that master, out of
# the rows that run between and under those blocks
proc add_spare_groups {count clock_port {above_master ""}} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 1102 "no clock net on port $clock_port for the spare flops"
    }
    set clock [$port getNet]
    set tie [spare_master TIELOx1]
    set spots [spread_spots [spare_candidates $block 2.0 4 $above_master] $count]

    set group 0
    set cells 0
    foreach spot [lsort -integer -index 0 [lsort -integer -index 1 $spots]] {
        lassign $spot x y
        set prefix [format spare_%02d $group]
        set ties {}
        set lows {}
        foreach side {a b} {
            set low [odb::dbNet_create $block ${prefix}_low_$side]
            $low setSigType SIGNAL
            set cell [odb::dbInst_create $block $tie ${prefix}_tie_$side]
            [$cell findITerm L] connect $low
            lappend ties $cell
            lappend lows $low
        }

        set members [concat $ties]
        foreach {kind name copies} $::spare_mix {
            for {set k 0} {$k < $copies} {incr k} {
                set cell [odb::dbInst_create $block [spare_master $name] ${prefix}_${kind}_$k]
                lappend members $cell
            }
        }

        # inputs alternate between the two ties, so each drives about half of them
        set next 0
        foreach cell $members {
            foreach iterm [$cell getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect [lindex $lows [expr {$next % 2}]]
                    incr next
                }
            }
        }

        # side by side along the row, for the placer to legalize
        set cursor $x
        foreach cell $members {
            $cell setLocation $cursor $y
            $cell setOrient R0
            $cell setPlacementStatus PLACED
            incr cursor [[$cell getMaster] getWidth]
            if {![string match *_dff_* [$cell getName]]} {
                $cell setDoNotTouch 1
            }
        }
        foreach low $lows {
            $low setDoNotTouch 1
        }
        incr cells [llength $members]
        incr group
    }
    global_connect
    utl::info FLW 1103 "$cells spare cells in $group groups, [expr {$cells - 2 * $group}] of them logic"
}
