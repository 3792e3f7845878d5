source [file join [file dirname [info script]] setup.tcl]
load_design ""

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nearest multiple of step, by round, floor or ceil
proc snap {value step {direction round}} {
    return [expr {[tcl::mathfunc::$direction [expr {double($value) / $step}]] * $step}]
}

# outline
# Partition origins sit on a 1.728 um grid, which every routing layer's tracks and the site share,
# so that the partitions' pins fall on the top's tracks. The die is the bounding box of the L.
set partition [[ord::get_db] findMaster ddu_partition]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
set part_pitch [snap [expr {$part_width + 10.0}] 1.728 ceil]
set part_x0 [snap 6.0 1.728 ceil]
set part_y0 6.144
set strip 18.0
set die_width [snap [expr {2 * $part_x0 + 3 * $part_pitch + $part_width}] 0.864 ceil]
set half_width [expr {$die_width / 2}]
set half_height [snap [expr {$part_y0 + $part_height + $strip}] 0.54 floor]
set die_height [expr {2 * $half_height}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 960 [format "die %.3f x %.3f um, notch from (%.3f, %.3f), partition %.3f x %.3f um, channel %.3f um, strip %.3f um" \
    $die_width $die_height $half_width $half_height $part_width $part_height [expr {$part_pitch - $part_width}] \
    [expr {$half_height - $part_y0 - $part_height}]]

# link engine notch
# The northeast quarter belongs to the link engine, so it gets no rows, cells, wires or pins.
# The row just below it is cut as well, since its upper rail would reach into the notch.
set notch_x [expr {round($half_width * $dbu)}]
set notch_y [expr {round($half_height * $dbu)}]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] < $notch_y} continue
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr {($notch_x - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region [list $half_width $half_height $die_width $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $notch_x $notch_y $die_x $die_y
}

# partitions in stack order along the south edge
for {set k 0} {$k < 4} {incr k} {
    set x [expr {$part_x0 + $k * $part_pitch}]
    place_macro -macro_name u_part$k -location [list $x $part_y0] -orientation R0 -exact
    utl::info FLW 961 [format "u_part%d at (%.3f, %.3f)" $k $x $part_y0]
}
set strip_y [expr {$part_y0 + $part_height}]

# no M6 along the partitions' pin edges
# The partition's abstract covers its edge band on M5 up to the pins, so a via dropped onto a pin
# from M6 above the partition touches that cover. Wires reach the pins on M5 from outside instead.
set pin_band [ord::microns_to_dbu 0.54]
for {set k 0} {$k < 4} {incr k} {
    set box [[$block findInst u_part$k] getBBox]
    foreach {low high} [list [$box yMin] [expr {[$box yMin] + $pin_band}] [expr {[$box yMax] - $pin_band}] [$box yMax]] {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$box xMin] $low [$box xMax] $high
    }
}

# no M3 or M4 over the partitions
# The abstract leaves slivers of M3 and M4 free inside the pin edges, where the router reached the
# M5 pins from below and broke spacing to the partition's cover. The pins are reached on M5 alone.
for {set k 0} {$k < 4} {incr k} {
    set box [[$block findInst u_part$k] getBBox]
    foreach layer {M3 M4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]
    }
}

# lane buffers
# One row under the north edge of the northwest quarter, lane 0 westmost, with the pins facing
# west towards the hash lanes. The row ends short of the inner corner, which the ranker and
# crossbar take.
set lane_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend lane_rams [$inst getName]
    }
}
set lane_rams [lsort -dictionary $lane_rams]
if {[llength $lane_rams] != 8} {
    utl::error FLW 962 "expected 8 lane buffers, found [llength $lane_rams]"
}
set ram_height 28.0
set ram_width 8.36
set ram_pitch 18.144
set ram_y [snap [expr {$die_height - $core_margin - $ram_height}] 2.16 floor]
set ram_x_last [snap [expr {$half_width - 14.0 - $ram_width}] 0.432 floor]
foreach name $lane_rams lane {0 1 2 3 4 5 6 7} {
    set x [expr {$ram_x_last - (7 - $lane) * $ram_pitch}]
    place_macro -macro_name $name -location [list $x $ram_y] -orientation R0 -exact
}

# taps and end caps, rows cut around the macros
# The partitions are tapped with the LVT tap, so the top uses the same cell: a well check of the
# merged layout counts as taps only the tap cells that the top itself places.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 0.54

# pins
source [file join [file dirname [info script]] pins.tcl]

# scan flops in place of plain ones
source [file join [file dirname [info script]] .. .. scripts scan_swap.tcl]

# port registers next to the partitions
source [file join [file dirname [info script]] regions.tcl]

# power grid
source [file join [file dirname [info script]] pdn.tcl]

report_design_area
save_stage floorplan
