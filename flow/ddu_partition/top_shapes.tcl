# The top's shapes over its partitions on the given layers, pushed down for the partition's metal
# fix. The top routes its own nets and drops its supply onto the partitions' M5 straps through the
# gaps of the partition's abstract, so a new partition wire in such a gap would short or crowd the
# top's metal. Every top wire, via and supply shape on those layers over a partition is written
# in the partition's coordinates, the four copies merged, one "LAYER x1 y1 x2 y2" a line, in
# database units. A via counts with its whole outline on each of its two metal layers.
# Environment: TOP_DATABASE, PARTITION (master name), PUSH_LAYERS, PUSH_OUT.
read_db $::env(TOP_DATABASE)
set block [ord::get_db_block]
set layers $::env(PUSH_LAYERS)

# layer names of a via's two metal layers
proc via_layers {via} {
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
    if {[$inst getOrient] ne "R0"} {
        utl::error FLW 1150 "top shapes: [$inst getName] is placed [$inst getOrient]; only R0 is mapped"
    }
    set box [$inst getBBox]
    lappend copies [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $copies]} {
    utl::error FLW 1151 "top shapes: no instance of $::env(PARTITION)"
}

# each shape that overlaps a copy, clipped to it and moved to the partition's origin
set rects [dict create]
proc take {layer x1 y1 x2 y2} {
    if {[lsearch -exact $::layers $layer] < 0} return
    foreach copy $::copies {
        lassign $copy name cx1 cy1 cx2 cy2
        set lx [expr {max($x1, $cx1)}]
        set ly [expr {max($y1, $cy1)}]
        set hx [expr {min($x2, $cx2)}]
        set hy [expr {min($y2, $cy2)}]
        if {$lx >= $hx || $ly >= $hy} continue
        dict set ::rects [list $layer [expr {$lx - $cx1}] [expr {$ly - $cy1}] [expr {$hx - $cx1}] \
            [expr {$hy - $cy1}]] 1
    }
}

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach layer [via_layers $via] {
                    take $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            } else {
                take [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                foreach layer [via_layers $via] {
                    take $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            } else {
                take [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

set channel [open $::env(PUSH_OUT) w]
foreach rect [lsort [dict keys $rects]] {
    puts $channel $rect
}
close $channel
utl::info FLW 1152 "top shapes: [dict size $rects] shapes on $layers over [llength $copies] partitions"
