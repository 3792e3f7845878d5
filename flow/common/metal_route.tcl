# The metal fix's router session, run by metal.tcl in a process of its own on the patched DEF.
# Every net that the fix does not touch becomes special, its wires turned into fixed shapes of
# the same geometry, so that the router neither moves nor reroutes it. The touched nets alone are
# then routed, on the layers that the level allows for the fix, and their wires are written as a
# list of wire-encoder steps for metal.tcl to lay into the database.
# Environment: ROUTE_LEFS, ROUTE_DEF, ROUTE_TOUCHED and ROUTE_PROTECTED (files, one net a line),
# ROUTE_LAYERS and ROUTE_CLOCK_LAYERS (bottom and top), ROUTE_KEEPOUT (a file of blockages, or
# empty), ROUTE_SPACING (a multiple of each layer's spacing), ROUTE_WIRES and ROUTE_DRC (outputs).
foreach lef $::env(ROUTE_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

set touched [dict create]
set file [open $::env(ROUTE_TOUCHED)]
foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 1140 "metal route: no net $name in [file tail $::env(ROUTE_DEF)]"
    }
    dict set touched $name 1
}
close $file

# nets that the new wires keep clear of
set protected [dict create]
set file [open $::env(ROUTE_PROTECTED)]
foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
        dict set protected $name 1
    }
}
close $file

# the touched nets' pins, widened by 0.5 um and filed in 5 um bins: a blockage there would wall
# a pin in, so none is put over them
set bin 5000
set widen 500
set pin_boxes [dict create]
dict for {name _} $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        set x1 [expr {[$box xMin] - $widen}]
        set y1 [expr {[$box yMin] - $widen}]
        set x2 [expr {[$box xMax] + $widen}]
        set y2 [expr {[$box yMax] + $widen}]
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                dict lappend pin_boxes "$bx $by" [list $x1 $y1 $x2 $y2]
            }
        }
    }
}
proc near_touched_pin {x1 y1 x2 y2} {
    global bin pin_boxes
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $pin_boxes "$bx $by"]} continue
            foreach box [dict get $pin_boxes "$bx $by"] {
                lassign $box px1 py1 px2 py2
                if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

# held nets: wires become special shapes; a protected net's wires above M1 also get a blockage
# one pitch wider on every side, so that no new wire runs on the next track
set held 0
set spared 0
set shapes 0
set halos 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set halo [dict exists $protected [$net getName]]
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {$halo && ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 1} {
            set layer [$shape getTechLayer]
            set pitch [$layer getPitch]
            set x1 [expr {[$shape xMin] - $pitch}]
            set y1 [expr {[$shape yMin] - $pitch}]
            set x2 [expr {[$shape xMax] + $pitch}]
            set y2 [expr {[$shape yMax] + $pitch}]
            if {[near_touched_pin $x1 $y1 $x2 $y2]} {
                incr spared
            } else {
                odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
                incr halos
            }
        }
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::info FLW 1141 "metal route: $held nets held as $shapes fixed shapes, $halos blockages beside\
    [dict size $protected] nets kept clear ($spared left out beside touched pins), [dict size $touched] nets to route"

# every touched net is bare
dict for {name _} $touched {
    if {[[$block findNet $name] getWire] ne "NULL"} {
        utl::error FLW 1142 "metal route: touched net $name still has wires"
    }
}

# shapes of the level above, in this level's coordinates, as routing blockages
if {$::env(ROUTE_KEEPOUT) ne ""} {
    set tech [ord::get_db_tech]
    set count 0
    set file [open $::env(ROUTE_KEEPOUT)]
    while {[gets $file line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [llength $line] != 5} {
            utl::error FLW 1148 "metal route: bad keep-out line '$line' in [file tail $::env(ROUTE_KEEPOUT)]"
        }
        odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
        incr count
    }
    close $file
    if {!$count} {
        utl::error FLW 1149 "metal route: [file tail $::env(ROUTE_KEEPOUT)] holds no shape"
    }
    utl::info FLW 1154 "metal route: $count keep-out shapes of the level above"
}

lassign $::env(ROUTE_LAYERS) bottom top
lassign $::env(ROUTE_CLOCK_LAYERS) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top

# Among the fixed wires of lower layers the touched nets' coupling grows by half at the same
# length, so they keep a wider spacing, at the layer's own width.
set spacing $::env(ROUTE_SPACING)
if {$spacing > 1} {
    set tech [ord::get_db_tech]
    set rules {}
    for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} \
        {incr level} {
        foreach layer [$tech getLayers] {
            if {[$layer getRoutingLevel] == $level} {
                set microns [expr {$spacing * [$layer getSpacing] / double([$tech getDbUnitsPerMicron])}]
                lappend rules [$layer getName] [format %.3f $microns]
            }
        }
    }
    create_ndr -name metal_fix -spacing $rules
    dict for {name _} $touched {
        assign_ndr -ndr metal_fix -net $name
    }
    utl::info FLW 1146 "metal route: touched nets at $spacing times the spacing on [join $rules { }]"
}
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ROUTE_DRC).all -verbose 1

# The fix's violations are those of a touched net. The keep-out shapes overlap the partition's own
# pins and straps where the level above connects to them, which the final check reports against
# held nets; those stay in the full report, counted, and are not of this fix.
source [file join [file dirname [info script]] metal_markers.tcl]
set file [open $::env(ROUTE_DRC).all]
lassign [fix_markers [read $file] $touched] kept others
close $file
set file [open $::env(ROUTE_DRC) w]
if {[llength $kept]} {
    puts $file [join $kept \n]
}
close $file
utl::info FLW 1155 "metal route: [llength $kept] violations of touched nets, $others between held nets and\
    other shapes"

# the touched nets' wires, step by step; a step that the encoder can't repeat stops the fix
set opcodes {0 PATH 1 JUNCTION 2 SHORT 3 VWIRE 4 POINT 5 POINT_EXT 6 VIA 7 TECH_VIA 8 RECT 9 ITERM 10 BTERM \
    11 RULE 12 END}
set channel [open $::env(ROUTE_WIRES) w]
set decoder [odb::dbWireDecoder]
dict for {name _} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        utl::error FLW 1143 "metal route: $name was left unrouted"
    }
    set steps {}
    $decoder begin $wire
    while {1} {
        set op [dict get $opcodes [$decoder next]]
        switch $op {
            PATH {
                lappend steps [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            POINT {
                lappend steps [list POINT {*}[$decoder getPoint]]
            }
            POINT_EXT {
                lappend steps [list POINT_EXT {*}[$decoder getPoint_ext]]
            }
            TECH_VIA {
                lappend steps [list TECH_VIA [[$decoder getTechVia] getName]]
            }
            VIA {
                lappend steps [list VIA [[$decoder getVia] getName]]
            }
            RECT {
                lappend steps [list RECT {*}[$decoder getRect]]
            }
            ITERM {
                set iterm [$decoder getITerm]
                lappend steps [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM {
                lappend steps [list BTERM [[$decoder getBTerm] getName]]
            }
            RULE {
                # the wider spacing only: a rule of another width would change the wire
                set rule [$decoder getRule]
                if {[$rule getWidth] != [[$rule getLayer] getWidth]} {
                    utl::error FLW 1147 "metal route: $name has a wire of another width on [[$rule getLayer] getName]"
                }
            }
            END {
                break
            }
            default {
                utl::error FLW 1144 "metal route: $name has a wire step $op that the fix does not copy"
            }
        }
    }
    puts $channel [list $name $steps]
}
close $channel
utl::info FLW 1145 "metal route: wires of [dict size $touched] nets written"
