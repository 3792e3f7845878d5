# top chains by location: the partitions' chains come first, then the top's clk chains, which take
# the clk flops in bands from south to north, and last the ring_clk chain

set block [ord::get_db_block]
set max_length 600
set band [ord::microns_to_dbu 4.32]

# chain counts from the package
proc package_parameters {path} {
    set values {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {![regexp {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $line -> name value]} continue
        dict for {known number} $values {
            regsub -all "\\m$known\\M" $value $number value
        }
        if {![catch {expr $value} number]} {
            dict set values $name $number
        }
    }
    close $file
    return $values
}
set package [package_parameters [file join [file dirname [info script]] .. .. rtl common ddu_pkg.sv]]
set first_chain [expr {[dict get $package STACKS] * [dict get $package PART_SCAN_CHAINS]}]
set core_chains [expr {[dict get $package TOP_OWN_SCAN_CHAINS] - 1}]
set ring_chain [expr {[dict get $package TOP_SCAN_CHAINS] - 1}]
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {$scan_ports != $ring_chain + 1} {
    utl::error FLW 953 "the netlist has $scan_ports scan inputs, the package [expr {$ring_chain + 1}]"
}
utl::info FLW 954 "partition chains 0 to [expr {$first_chain - 1}], clk chains $first_chain to [expr {$first_chain + $core_chains - 1}], ring_clk chain $ring_chain"

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# serpentine order through horizontal bands, the top band first or last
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

# the scan output port is tied low in the RTL until its chain ends there
proc release_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    # a net that stays behind takes a name of its own, since the port's name on an inner net
    # reads as the port itself in the netlist and the parasitics
    if {[string map {\\ {}} [$net getName]] eq $name} {
        $net rename [regsub -all {\W} $name _]tie
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    # synthesis may share one tie among several constants, which keep it
    set ties {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            return
        }
        lappend ties $inst
    }
    foreach inst $ties {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

proc stitch {block chain order} {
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
    utl::info FLW 951 "scan chain $chain: [llength $order] flops"
}

# scan flops by clock, synchronizers aside
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *sync_stage* [$inst getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq "clk"} {
        lappend core_flops $inst
    } elseif {$port eq "ring_clk"} {
        lappend ring_flops $inst
    } else {
        utl::error FLW 950 "[$inst getName] is clocked by neither clk nor ring_clk"
    }
}
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
if {$per_chain > $max_length || [llength $ring_flops] > $max_length} {
    utl::error FLW 952 "[llength $core_flops] clk and [llength $ring_flops] ring_clk scan flops overflow chains of $max_length"
}

# clk chains in bands of equal flop count, each out eastwards along its lower half and back
# along its upper half, so that every chain starts and ends at the scan pins on the west edge
set by_y [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [location $flop] 1] $flop }]]
set core_flops [lmap item $by_y { lindex $item 1 }]
for {set index 0} {$index < $core_chains} {incr index} {
    set members [lrange $core_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set half [expr {[llength $members] / 2}]
    set out [lmap flop [lrange $members 0 [expr {$half - 1}]] { list [lindex [location $flop] 0] $flop }]
    set back [lmap flop [lrange $members $half end] { list [lindex [location $flop] 0] $flop }]
    set order [concat [lmap item [lsort -integer -index 0 $out] { lindex $item 1 }] \
        [lmap item [lsort -integer -decreasing -index 0 $back] { lindex $item 1 }]]
    stitch $block [expr {$first_chain + $index}] $order
}

# ring_clk chain
stitch $block $ring_chain [serpentine $ring_flops $band 1]
