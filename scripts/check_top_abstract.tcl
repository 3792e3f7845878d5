# a small chip floorplan: the top's abstract with a stand-in for the link engine in its quarter
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(ABSTRACT)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set top [$db findMaster $::env(MACRO)]
if {$top eq "NULL" || $top eq ""} {
    puts "fault: $::env(ABSTRACT) holds no macro $::env(MACRO)"
    puts "result: FAIL"
    exit 1
}

proc microns {value} {
    return [string trimright [string trimright [format %.6f [expr {$value / double($::dbu)}]] 0] .]
}

proc describe {box} {
    lassign $box x1 y1 x2 y2
    return "([microns $x1], [microns $y1]) to ([microns $x2], [microns $y2])"
}

# shapes of the top in its own frame
set width [$top getWidth]
set height [$top getHeight]
set outline {}
set obstructions {}
foreach shape [$top getObstructions] {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
        lappend outline $box
    } else {
        lappend obstructions [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] $box]
    }
}
set pins {}
foreach term [$top getMTerms] {
    foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
            lappend pins [list [$term getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
}
puts "macro $::env(MACRO): [microns $width] x [microns $height] um, [llength [$top getMTerms]] pins with\
    [llength $pins] shapes, [llength $obstructions] obstruction shapes"
if {![llength $pins]} {
    fault "no pin shapes were read"
}
if {[llength $outline]} {
    set area 0
    foreach box $outline {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    }
    puts "outline: [llength $outline] boxes on OVERLAP, [format %.1f [expr {$area / $dbu / $dbu}]] um2"
} else {
    puts "outline: no OVERLAP shape, so the outline is the rectangle of the macro's size"
    set outline [list [list 0 0 $width $height]]
}

# stand-in for the link engine, the whole northeast quarter of the top's box
set quarter_x [expr {($width + 1) / 2}]
set quarter_y [expr {($height + 1) / 2}]
set stand_width [expr {$width - $quarter_x}]
set stand_height [expr {$height - $quarter_y}]
set lef [open $::env(STAND_IN) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO link_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [microns $stand_width] BY [microns $stand_height] ;"
puts $lef "  OBS"
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $lef "    LAYER [$layer getName] ;\n      RECT 0 0 [microns $stand_width] [microns $stand_height] ;"
    }
}
puts $lef "  END\nEND link_engine\nEND LIBRARY"
close $lef
read_lef $::env(STAND_IN)
set stand_in [$db findMaster link_engine]

# chip
set margin [expr {10 * $dbu}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip chip]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set die [$block getDieArea]
set top_inst [odb::dbInst_create $block $top u_top]
$top_inst setLocation $margin $margin
$top_inst setPlacementStatus FIRM
set stand_inst [odb::dbInst_create $block $stand_in u_link_engine]
$stand_inst setLocation [expr {$margin + $quarter_x}] [expr {$margin + $quarter_y}]
$stand_inst setPlacementStatus FIRM
puts "die [describe [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] um,\
    u_top at ([microns $margin], [microns $margin]),\
    u_link_engine [microns $stand_width] x [microns $stand_height] um at\
    ([microns [expr {$margin + $quarter_x}]], [microns [expr {$margin + $quarter_y}]])"

foreach inst [list $top_inst $stand_inst] {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "[$inst getName] reaches outside the die"
    }
}

# every shape of the top against the stand-in, in the chip's frame
set stand_box [$stand_inst getBBox]
set stand [list [$stand_box xMin] [$stand_box yMin] [$stand_box xMax] [$stand_box yMax]]

proc placed {box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 + $::margin}] [expr {$y1 + $::margin}] [expr {$x2 + $::margin}] [expr {$y2 + $::margin}]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc report {kind hits} {
    if {![llength $hits]} {
        puts "$kind: none over the stand-in"
        return
    }
    fault "$kind: [llength $hits] over the stand-in, among them [join [lrange $hits 0 4] {; }]"
}

set hits {}
foreach box $outline {
    if {[overlaps [placed $box] $stand]} {
        lappend hits "[describe $box]"
    }
}
report "outline boxes" $hits

set hits {}
foreach item $obstructions {
    lassign $item layer box
    if {[overlaps [placed $box] $stand]} {
        lappend hits "$layer [describe $box]"
    }
}
report "obstructions" $hits

# A pin on the quarter's edge is counted as well: only the link engine's side could reach it.
set hits {}
foreach item $pins {
    lassign $item name box
    if {[touches [placed $box] $stand]} {
        lappend hits "$name [describe $box]"
    }
}
report "pin shapes" $hits

if {[llength $faults]} {
    puts "result: FAIL, [llength $faults] faults"
    exit 1
}
puts "result: PASS"
