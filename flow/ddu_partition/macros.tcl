set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_offset}]

# slot banks in bank order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lmap bank [lsort -dictionary -index 0 $banks] { lindex $bank 1 }]
if {[llength $banks] != 8} {
    utl::error FLW 920 "expected 8 slot banks, found [llength $banks]"
}

# one row across the middle; banks 2k and 2k+1 face each other over channel k, backs abut
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set channel [expr {([$core dx] - 8 * $bank_width) / 4}]
set y [expr {[$core yMin] + ([$core dy] - $bank_height) / 2}]

# on a row boundary, with the M4 pins on M4 tracks
foreach pin [[[lindex $banks 0] getMaster] getMTerms] {
    if {[$pin getSigType] eq "SIGNAL"} break
}
set shape [lindex [[lindex [$pin getMPins] 0] getGeometry] 0]
set pin_offset [expr {[$shape yMin] + [$shape dy] / 2}]
set y [expr {$y - $y % $row_height}]
while {($y + $pin_offset - $m4_offset) % $m4_pitch != 0} {
    incr y -$row_height
}

set index 0
foreach bank $banks {
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
        # pins on the right edge, toward channel pair
        set x [expr {[$core xMin] + $pair * (2 * $bank_width + $channel)}]
        set orient MY
    } else {
        set x [expr {[$core xMin] + $pair * (2 * $bank_width + $channel) + $bank_width + $channel}]
        set orient R0
    }
    set x [expr {round($x)}]
    $bank setOrient $orient
    $bank setLocation $x $y
    $bank setPlacementStatus LOCKED
    utl::info FLW 921 "[$bank getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) $orient"
    incr index
}

# the strips along the row carry the wires that leave the channels, so placement keeps off them
set strip [ord::microns_to_dbu 2.0]
set top [expr {$y + $bank_height}]
foreach {y0 y1} [list [expr {$y - $strip}] $y $top [expr {$top + $strip}]] {
    set edge [odb::dbBlockage_create $block [$core xMin] $y0 [$core xMax] $y1]
    $edge setSoft
}
