set block [ord::get_db_block]
set max_length 600
set band [ord::microns_to_dbu 4.32]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order through horizontal bands, top band first or last
proc serpentine {flops band downward} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set order [expr {$downward ? "-decreasing" : "-increasing"}]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer {*}$order -index 0 $keyed]
    return [lmap item $keyed { lindex $item 2 }]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# the scan output port is tied low until its chain ends there
proc release_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# scan flops, synchronizers aside
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *sync_stage* [$inst getName]]} continue
    lappend flops $inst
}
set chains [llength [bus_bits scan_in]]
set count [llength $flops]
set per_chain [expr {($count + $chains - 1) / $chains}]
if {$per_chain > $max_length} {
    utl::warn FLW 930 "$count scan flops need [expr {($count + $max_length - 1) / $max_length}] chains of at most $max_length, the RTL declares $chains"
}

# each chain takes a column of equal flop count, runs down its west half and back up its east
# half, so that it starts and ends near its ports on the north edge
set by_x [lsort -integer -index 0 [lmap flop $flops { list [lindex [location $flop] 0] $flop }]]
set flops [lmap item $by_x { lindex $item 1 }]

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $members $half end] $band 0]]

    set previous [port_net $block scan_in\[$chain\]]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $previous
        }
    }
    release_output $block scan_out\[$chain\]
    [$block findBTerm scan_out\[$chain\]] connect $previous
    utl::info FLW 931 "scan chain $chain: [llength $order] flops"
}
