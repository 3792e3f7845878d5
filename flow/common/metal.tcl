# sourced by the level's metal.tcl, which defines patch_gates and patch_rewires first
set platform $::env(PLATFORM_DIR)
set out [file rootname $::env(OUTPUT)]

read_db $::env(DATABASE)
foreach lef $::env(ECO_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] extraction.tcl]

# The constraints follow each extraction, as sign-off reads them, so that the port budgets take
# their reference registers on the extracted wires.
proc read_extraction {spef} {
    extract_signoff_spef $::env(PLATFORM_DIR) $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC)
}

proc timing_figures {} {
    list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count]
}

proc net_at {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 1120 "metal fix: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1121 "metal fix: $inst_name/$pin is not connected"
    }
    return [$net getName]
}

set ::clock_tree_built 1
source $platform/setRC.tcl
read_extraction $out.start.spef
set timing_before [timing_figures]

# nets on paths with less than 10 ps of setup, whose wires a scan link must not make the router
# take up again
set tight_nets {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 10 -group_path_count 100000 \
        -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set tight_nets [get_full_name $net] 1
        }
    }
}

# the cell without its threshold voltage, since power recovery may have swapped a spare flop
proc cell_kind {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {} kind
    return $kind
}

# free spares by kind: every input still on a tie net and the output open
set free {}
set kind_of {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_[a-z]+_\d+$} [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {![string match spare_*_low_* [[$iterm getNet] getName]]} {
                set open 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free [cell_kind [$inst getMaster]] $inst
        dict set kind_of $inst [cell_kind [$inst getMaster]]
    }
}
set spares_before {}
dict for {master insts} $free {
    dict set spares_before $master [llength $insts]
}

# the patch: gates as {name master {pin net ...} output_pin output_net}, nets named or new
set gates [patch_gates]
set rewires [patch_rewires]

# a gate may name several cells of the same pins, as "AND2x2|OR2x2" for a buffer
set gate_kinds {}
foreach gate $gates {
    dict set gate_kinds [lindex $gate 0] [split [lindex $gate 1] |]
}
set known {}
foreach gate $gates {
    lassign $gate name master inputs output_pin output_net
    dict set known $output_net $name
}
foreach gate $gates {
    lassign $gate name master inputs
    foreach {pin net} $inputs {
        if {![dict exists $known $net] && [$block findNet $net] eq "NULL"} {
            utl::error FLW 1122 "metal fix: $name/$pin names net $net, which neither exists nor is made"
        }
    }
}

# a gate's anchor: the drivers of the existing nets it reads, the cells it feeds, and placed patch gates
proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver_place {block name} {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [place_of [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

set chosen {}
set unplaced [lmap gate $gates {lindex $gate 0}]
while {[llength $unplaced]} {
    set anchors {}
    foreach gate $gates {
        lassign $gate name master inputs output_pin output_net
        if {$name ni $unplaced} continue
        set points {}
        foreach {pin net} $inputs {
            if {[dict exists $known $net]} {
                set driver [dict get $known $net]
                if {[dict exists $chosen $driver]} {
                    lappend points [place_of [dict get $chosen $driver]]
                }
            } else {
                set point [net_driver_place $block $net]
                if {$point ne ""} {
                    lappend points $point
                }
            }
        }
        foreach other $gates {
            lassign $other other_name other_master other_inputs
            if {[dict exists $chosen $other_name] && $output_net in [dict values $other_inputs]} {
                lappend points [place_of [dict get $chosen $other_name]]
            }
        }
        foreach {inst_name pin net} $rewires {
            if {$net eq $output_net} {
                lappend points [place_of [$block findInst $inst_name]]
            }
        }
        if {[llength $points]} {
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set anchors $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] $master]
        }
    }
    if {![dict size $anchors]} {
        utl::error FLW 1123 "metal fix: [llength $unplaced] gates have no placed neighbour"
    }

    # nearest pairs first over the whole batch
    set pairs {}
    dict for {name anchor} $anchors {
        lassign $anchor x y master
        foreach kind [dict get $gate_kinds $name] {
            if {![dict exists $free $kind]} continue
            foreach inst [dict get $free $kind] {
                lassign [place_of $inst] sx sy
                lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $name $inst]
            }
        }
    }
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance name inst
        if {[dict exists $chosen $name]} continue
        set master [cell_kind [$inst getMaster]]
        set left [dict get $free $master]
        set index [lsearch -exact $left $inst]
        if {$index < 0} continue
        dict set chosen $name $inst
        dict set free $master [lreplace $left $index $index]
    }
    foreach name [dict keys $anchors] {
        if {![dict exists $chosen $name]} {
            utl::error FLW 1124 "metal fix: no spare [lindex [dict get $anchors $name] 2] left for $name"
        }
        set unplaced [lsearch -all -inline -not -exact $unplaced $name]
    }
}

# Copies of one driver (nets NAME0, NAME1 ...) take their loads by place: the loads
# are clustered, each cluster is tied to one copy, and the copies are placed again.
proc split_loads {prefix count} {
    global gates chosen free
    set loads {}
    set drivers {}
    set index 0
    foreach gate $gates {
        lassign $gate name master inputs output_pin output_net
        if {[regexp "^${prefix}\\d+\$" $output_net]} {
            lappend drivers $name
        }
        foreach {pin net} $inputs {
            if {[regexp "^${prefix}\\d+\$" $net]} {
                lappend loads [list $index $pin {*}[place_of [dict get $chosen $name]]]
            }
        }
        incr index
    }
    if {[llength $drivers] != $count} {
        utl::error FLW 1128 "metal fix: $prefix has [llength $drivers] drivers, not $count"
    }

    # k-means from loads spread along x
    set sorted [lsort -real -index 2 $loads]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set load [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
        lappend centres [lrange $load 2 3]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set members [lrepeat $count {}]
        foreach load $loads {
            lassign $load index pin x y
            set best 0
            set best_distance 1e30
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $load]]
        }
        for {set k 0} {$k < $count} {incr k} {
            set group [lindex $members $k]
            if {![llength $group]} continue
            set sx 0.0
            set sy 0.0
            foreach load $group {
                set sx [expr {$sx + [lindex $load 2]}]
                set sy [expr {$sy + [lindex $load 3]}]
            }
            lset centres $k [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    for {set k 0} {$k < $count} {incr k} {
        foreach load [lindex $members $k] {
            lassign $load index pin
            set gate [lindex $gates $index]
            set inputs [lindex $gate 2]
            dict set inputs $pin $prefix$k
            lset gates $index 2 $inputs
        }
    }
}

# Each new net's length as its pins' half perimeter, and each existing net's extra
# length as the distance from the patch gate to its nearest pin (a sample of 64).
proc fixed_points {net_name} {
    global block rewires
    set net [$block findNet $net_name]
    set points {}
    if {$net ne "NULL"} {
        set leaving {}
        foreach {inst_name pin new} $rewires {
            lappend leaving "$inst_name/$pin"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {"[$inst getName]/[[$iterm getMTerm] getName]" in $leaving} continue
            if {[regexp {^spare_\d+_} [$inst getName]]} continue
            lappend points [place_of $inst]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    foreach {inst_name pin new} $rewires {
        if {$new eq $net_name} {
            lappend points [place_of [$block findInst $inst_name]]
        }
    }
    set step [expr {max(1, [llength $points] / 64)}]
    set sample {}
    for {set i 0} {$i < [llength $points]} {incr i $step} {
        lappend sample [lindex $points $i]
    }
    return $sample
}

# the first pattern that matches gives the weight
proc weight_of {name} {
    foreach {pattern value} $::patch_weights {
        if {[string match $pattern $name]} {
            return $value
        }
    }
    return 1.0
}

proc net_cost {net_name where} {
    global net_gates net_fixed net_exists
    set points [dict get $net_fixed $net_name]
    set cost 0.0
    if {[dict get $net_exists $net_name]} {
        foreach gate [dict get $net_gates $net_name] {
            lassign [dict get $where $gate] x y
            set nearest 1e30
            foreach point $points {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            set cost [expr {$cost + $nearest * [weight_of $gate]}]
            # where the level gives existing drivers a reach, wire beyond it costs far more
            if {[info exists ::metal_existing_reach]} {
                set cost [expr {$cost + 20.0 * max(0.0, $nearest - 1000 * $::metal_existing_reach)}]
            }
        }
        return $cost
    }
    foreach gate [dict get $net_gates $net_name] {
        lappend points [dict get $where $gate]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set cost [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
        - [tcl::mathfunc::min {*}$ys]) * [weight_of $net_name]}]

    # wire beyond what the driver can take with a clean slew costs far more
    global known gate_kinds
    set driver [dict get $known $net_name]
    lassign [dict get $where $driver] dx dy
    set star 0.0
    foreach point $points {
        set star [expr {$star + abs([lindex $point 0] - $dx) + abs([lindex $point 1] - $dy)}]
    }
    set reach [expr {[lindex [dict get $gate_kinds $driver] 0] in {AND2x2 OR2x2} ? 120000 : 60000}]
    expr {$cost + 20.0 * max(0.0, $star - $reach)}
}

# free spares that a gate may move to, and the gates that it may trade places with
proc swappable {name other} {
    global chosen gate_kinds kind_of
    expr {[dict get $kind_of [dict get $chosen $other]] in [dict get $gate_kinds $name]
        && [dict get $kind_of [dict get $chosen $name]] in [dict get $gate_kinds $other]}
}

proc move_options {name} {
    global free gate_kinds chosen
    set options {}
    foreach kind [dict get $gate_kinds $name] {
        if {[dict exists $free $kind]} {
            lappend options {*}[dict get $free $kind]
        }
    }
    dict for {other inst} $chosen {
        if {$other ne $name && [swappable $name $other]} {
            lappend options $other
        }
    }
    return $options
}

proc take_spare {name target} {
    global free chosen kind_of
    set old [dict get $chosen $name]
    set kind [dict get $kind_of $target]
    set left [dict get $free $kind]
    set index [lsearch -exact $left $target]
    dict set free $kind [lreplace $left $index $index]
    dict lappend free [dict get $kind_of $old] $old
    dict set chosen $name $target
}

proc improve_places {passes} {
    global gates chosen free net_gates net_fixed net_exists block
    set net_gates {}
    set gate_nets {}
    foreach gate $gates {
        lassign $gate name master inputs output_pin output_net
        foreach net [concat [dict values $inputs] [list $output_net]] {
            dict lappend net_gates $net $name
            dict lappend gate_nets $name $net
        }
    }
    set net_fixed {}
    set net_exists {}
    dict for {net members} $net_gates {
        dict set net_gates $net [lsort -unique $members]
        dict set net_fixed $net [fixed_points $net]
        set made 0
        foreach gate $gates {
            if {[lindex $gate 4] eq $net} {
                set made 1
            }
        }
        dict set net_exists $net [expr {!$made}]
    }
    set where {}
    dict for {name inst} $chosen {
        dict set where $name [place_of $inst]
    }

    # annealing first, with a fixed seed, since single greedy moves cannot carry a cluster
    # of connected gates across the die
    expr {srand($::metal_seed)}
    set names [dict keys $chosen]
    set total 0.0
    dict for {net members} $net_gates {
        set total [expr {$total + [net_cost $net $where]}]
    }
    set start_total $total
    set temperature [expr {$total / [dict size $net_gates] / 2.0}]
    set moves [expr {400 * [llength $names]}]
    for {set move 0} {$move < $moves} {incr move} {
        set name [lindex $names [expr {int(rand() * [llength $names])}]]
        set inst [dict get $chosen $name]
        set kind [cell_kind [$inst getMaster]]
        set options [move_options $name]
        if {[llength $options] < 2} continue
        set target [lindex $options [expr {int(rand() * [llength $options])}]]
        if {$target eq $name} continue
        set swap [dict exists $chosen $target]
        set nets [dict get $gate_nets $name]
        if {$swap} {
            set nets [lsort -unique [concat $nets [dict get $gate_nets $target]]]
            set trial [dict replace $where $name [dict get $where $target] $target [dict get $where $name]]
        } else {
            set nets [lsort -unique $nets]
            set trial [dict replace $where $name [place_of $target]]
        }
        set delta 0.0
        foreach net $nets {
            set delta [expr {$delta + [net_cost $net $trial] - [net_cost $net $where]}]
        }
        if {$delta < 0 || rand() < exp(-$delta / $temperature)} {
            if {$swap} {
                set other_inst [dict get $chosen $target]
                dict set chosen $name $other_inst
                dict set chosen $target $inst
            } else {
                take_spare $name $target
            }
            set where $trial
            set total [expr {$total + $delta}]
        }
        set temperature [expr {$temperature * pow(0.002, 1.0 / $moves)}]
    }
    utl::info FLW 1130 [format "metal fix: annealing took the patch's wire cost from %.1f to %.1f um" \
        [expr {$start_total / 1000.0}] [expr {$total / 1000.0}]]

    set gain_total 0.0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set gain_pass 0.0
        foreach gate $gates {
            set name [lindex $gate 0]
            set inst [dict get $chosen $name]
            set kind [cell_kind [$inst getMaster]]
            set nets [lsort -unique [dict get $gate_nets $name]]
            set before 0.0
            foreach net $nets {
                set before [expr {$before + [net_cost $net $where]}]
            }
            set best {}
            set best_gain 0.0
            foreach candidate [move_options $name] {
                if {$candidate eq $name || [dict exists $chosen $candidate]} continue
                set trial [dict replace $where $name [place_of $candidate]]
                set after 0.0
                foreach net $nets {
                    set after [expr {$after + [net_cost $net $trial]}]
                }
                if {$before - $after > $best_gain + 1} {
                    set best_gain [expr {$before - $after}]
                    set best [list free $candidate]
                }
            }
            dict for {other other_inst} $chosen {
                if {$other eq $name || ![swappable $name $other]} continue
                set other_nets [lsort -unique [dict get $gate_nets $other]]
                set both [lsort -unique [concat $nets $other_nets]]
                set was 0.0
                foreach net $both {
                    set was [expr {$was + [net_cost $net $where]}]
                }
                set trial [dict replace $where $name [dict get $where $other] $other [dict get $where $name]]
                set now 0.0
                foreach net $both {
                    set now [expr {$now + [net_cost $net $trial]}]
                }
                if {$was - $now > $best_gain + 1} {
                    set best_gain [expr {$was - $now}]
                    set best [list swap $other]
                }
            }
            if {![llength $best]} continue
            lassign $best how target
            if {$how eq "free"} {
                take_spare $name $target
                dict set where $name [place_of $target]
            } else {
                set other_inst [dict get $chosen $target]
                dict set chosen $name $other_inst
                dict set chosen $target $inst
                dict set where $name [place_of $other_inst]
                dict set where $target [place_of $inst]
            }
            set gain_pass [expr {$gain_pass + $best_gain}]
        }
        set gain_total [expr {$gain_total + $gain_pass}]
        if {$gain_pass < 1} break
    }
    utl::info FLW 1129 [format "metal fix: placement of the patch improved by %.1f um of wire in %d passes" \
        [expr {$gain_total / 1000.0}] [expr {$pass + 1}]]
}

# The annealing's seed is a setting of the level, because the wire cost does not see the
# patch's longest paths and another seed can lay them out far better. METAL_SEED tries others.
if {![info exists metal_seed]} {
    set metal_seed 1
}
if {[info exists ::env(METAL_SEED)]} {
    set metal_seed $::env(METAL_SEED)
}
utl::info FLW 1174 "metal fix: annealing seed $metal_seed"

# nets and gates on paths that the period binds weigh more in the wire cost
set patch_weights [expr {[info procs patch_weights] ne "" ? [patch_weights] : {}}]
improve_places 8
if {[info procs patch_splits] ne ""} {
    foreach {prefix count} [patch_splits] {
        split_loads $prefix $count
        improve_places 8
    }
}

# nets whose pins change lose their wires
set touched {}
proc touch {name} {
    dict set ::touched $name 1
}

foreach gate $gates {
    lassign $gate name master inputs output_pin output_net
    if {[$block findNet $output_net] eq "NULL"} {
        odb::dbNet_create $block $output_net
    }
}
foreach gate $gates {
    lassign $gate name master inputs output_pin output_net
    set inst [dict get $chosen $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        [$iterm getNet] setDoNotTouch 0
        touch [[$iterm getNet] getName]
        touch $net
        $iterm disconnect
        $iterm connect [$block findNet $net]
    }
    touch $output_net
    [$inst findITerm $output_pin] connect [$block findNet $output_net]
    $inst setDoNotTouch $held
    utl::info FLW 1125 "metal fix: $name on [$inst getName] ([[$inst getMaster] getName])"
}
foreach {inst_name pin net} $rewires {
    set inst [$block findInst $inst_name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    touch [[$iterm getNet] getName]
    touch $net
    $iterm disconnect
    $iterm connect [$block findNet $net]
    $inst setDoNotTouch $held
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

# the scan input that a net reaches through buffers and inverters
proc scan_load {net} {
    set stack [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                return $iterm
            }
            if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend stack $next
                }
            }
        }
    }
    return ""
}

# the level's own chains as lists of flops, from scan_in[i]; chains through a partition hold none
proc scan_chains {block} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set flops {}
        set seen {}
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set iterm [scan_load $net]
            if {$iterm eq ""} break
            set flop [$iterm getInst]
            if {[dict exists $seen [$flop getName]]} {
                utl::error FLW 1170 "metal fix: scan chain $index loops back to [$flop getName]"
            }
            dict set seen [$flop getName] 1
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        dict set chains $index $flops
    }
    return $chains
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [place_of [$iterm getInst]]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    touch [$net getName]
}

# Every flop that the fix takes joins the nearest chain of its clock, between two elements: the
# net into the later element's scan input feeds the flop's, the flop's output takes over the
# later element's scan input, and its scan enable joins that element's.
set scan_max_length 600
set stitched {}
foreach gate $gates {
    set inst [dict get $chosen [lindex $gate 0]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        utl::error FLW 1171 "metal fix: [$inst getName] takes a flop whose output is open"
    }
    lassign [place_of $inst] x y
    set best {}
    dict for {index flops} [scan_chains $block] {
        if {![llength $flops] || [llength $flops] >= $scan_max_length} continue
        if {[clock_port [[lindex $flops 0] findITerm CLK]] ne $clock} continue
        foreach after $flops {
            set link [[$after findITerm SI] getNet]
            if {[dict exists $tight_nets [$link getName]]} continue
            lassign [driver_place $link] dx dy
            lassign [place_of $after] ax ay
            set detour [expr {abs($x - $dx) + abs($y - $dy) + abs($x - $ax) + abs($y - $ay)
                - abs($dx - $ax) - abs($dy - $ay)}]
            if {![llength $best] || $detour < [lindex $best 0]} {
                set best [list $detour $index $after $link [llength $flops]]
            }
        }
    }
    if {![llength $best]} {
        utl::error FLW 1172 "metal fix: no scan chain of $clock has room or a link for [$inst getName]"
    }
    lassign $best detour index after link length
    set held [$after isDoNotTouch]
    $after setDoNotTouch 0
    rewire [$inst findITerm SI] $link
    rewire [$inst findITerm SE] [[$after findITerm SE] getNet]
    rewire [$after findITerm SI] $output
    $after setDoNotTouch $held
    lappend stitched [list [$inst getName] $index [$after getName] [expr {$length + 1}] [expr {$detour / 1000.0}]]
    utl::info FLW 1173 [format "metal fix: [$inst getName] stitched into scan chain %d before %s, %.1f um more wire" \
        $index [$after getName] [expr {$detour / 1000.0}]]
}

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1126 "metal fix: [dict size $touched] nets lose their wires"

# A tie net whose every load the fix took keeps its tie cell alone: it loses its wire and has
# nothing left to route. Any other net of fewer than two pins is a fault of the patch.
set bare {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {![regexp {^spare_\d+_low_[ab]$} $name]} {
        utl::error FLW 1176 "metal fix: $name is left with fewer than two pins"
    }
    lappend bare $name
    dict unset touched $name
}
if {[llength $bare]} {
    utl::info FLW 1177 "metal fix: tie nets left with their tie cell alone, unrouted: [join [lsort $bare] { }]"
}

# The router moves wires of untouched nets to make way for new ones, and a routed database's top
# layer can't be lowered for some nets alone. So the touched nets are routed in a session of their
# own from the patched DEF, with every other net held as fixed special shapes and the fix's layers
# alone allowed, and their wires are laid into this database step by step.
set route_dir $out.route
file delete -force $route_dir
file mkdir $route_dir
write_def $route_dir/patched.def
set channel [open $route_dir/touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Nets that the new wires must not run beside: the clock tree's trunk, whose coupling moves
# the arrivals at many registers, and the nets of paths with less than the level's margin of
# setup before the fix. In the timing ECO's layout a new wire beside the data input of
# such a path, or beside the clock trunk, took the last 8 ps.
set protected [dict create]
if {[info exists metal_protect_slack]} {
    set ends 0
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $metal_protect_slack \
            -group_path_count 100000 -endpoint_path_count 1] {
        incr ends
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net ne "NULL"} {
                dict set protected [get_full_name $net] 1
            }
        }
    }
    # the clock tree's trunk: clock nets that reach no register or macro directly
    set clocks 0
    set leaves 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
                set leaf 1
                break
            }
        }
        if {$leaf} {
            incr leaves
        } else {
            dict set protected [$net getName] 1
            incr clocks
        }
    }
    if {!$clocks || !$leaves} {
        utl::error FLW 1160 "metal fix: $clocks clock trunk nets and $leaves leaf nets; a tree has both"
    }
    utl::info FLW 1161 "metal fix: [dict size $protected] nets kept clear, $clocks of them the clock trunk and the rest\
        on $ends paths with less than $metal_protect_slack ps of setup"
}
foreach name [dict keys $touched] {
    dict unset protected $name
}
set channel [open $route_dir/protected.txt w]
puts $channel [join [lsort [dict keys $protected]] \n]
close $channel
set route_env [list ROUTE_LEFS [layout_lefs $platform $route_dir] ROUTE_DEF $route_dir/patched.def \
    ROUTE_TOUCHED $route_dir/touched.txt ROUTE_PROTECTED $route_dir/protected.txt \
    ROUTE_LAYERS $metal_layers ROUTE_CLOCK_LAYERS $metal_clock_layers \
    ROUTE_KEEPOUT [expr {[info exists metal_keepout] ? $metal_keepout : ""}] \
    ROUTE_SPACING [expr {[info exists metal_spacing] ? $metal_spacing : 1}] \
    ROUTE_WIRES $route_dir/wires.txt ROUTE_DRC $out.drc.rpt]
foreach {name value} $route_env {
    set ::env($name) $value
}
file delete -force $out.drc.rpt
if {[catch {exec {*}$::env(METAL_ROUTER) [file join [file dirname [info script]] metal_route.tcl] \
        > $route_dir/route.log 2>@1} message]} {
    utl::error FLW 1162 "metal fix: the router session failed ($message), see $route_dir/route.log"
}
if {![file exists $route_dir/wires.txt] || ![file exists $out.drc.rpt]} {
    utl::error FLW 1163 "metal fix: the router session wrote no wires or no violation report,\
        see $route_dir/route.log"
}

# the touched nets' wires, as the router session left them
set encoder [odb::dbWireEncoder]
set tech [ord::get_db_tech]
set laid 0
set file [open $route_dir/wires.txt]
while {[gets $file line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $touched $name]} {
        utl::error FLW 1164 "metal fix: the router session returned wires of $name, which the fix does not touch"
    }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 1165 "metal fix: $name has wires already"
    }
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set args [lassign $step op]
        switch $op {
            PATH {
                lassign $args layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            POINT {
                $encoder addPoint {*}$args
            }
            POINT_EXT {
                $encoder addPoint {*}$args
            }
            TECH_VIA {
                $encoder addTechVia [$tech findVia $args]
            }
            VIA {
                set via [$block findVia $args]
                if {$via eq "NULL"} {
                    utl::error FLW 1166 "metal fix: $name uses via $args, which this database lacks"
                }
                $encoder addVia $via
            }
            RECT {
                $encoder addRect {*}$args
            }
            ITERM {
                lassign $args inst_name pin
                $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
            }
            BTERM {
                $encoder addBTerm [$block findBTerm $args]
            }
            default {
                utl::error FLW 1167 "metal fix: unknown wire step $op of $name"
            }
        }
    }
    $encoder end
    incr laid
}
close $file
if {$laid != [dict size $touched]} {
    utl::error FLW 1168 "metal fix: wires of $laid nets came back, [dict size $touched] were touched"
}
utl::info FLW 1169 "metal fix: wires of $laid nets laid in"
set file [open $out.drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

read_extraction $out.spef
set timing_after [timing_figures]

set file [open $::env(REPORT) w]
puts $file "metal fix at a clock period of $::env(CLOCK_PERIOD) ps, from [file tail $::env(DATABASE)]"
puts $file ""
puts $file [format "%-24s %6s %6s %6s" "spare cell" before used left]
dict for {master count} $spares_before {
    set left [llength [dict get $free $master]]
    puts $file [format "%-24s %6d %6d %6d" $master $count [expr {$count - $left}] $left]
}
puts $file ""
puts $file "[llength $gates] gates on spares, [expr {[llength $rewires] / 3}] pins moved to new nets"
puts $file "[dict size $touched] nets touched and routed again, $violations routing violations left"
puts $file "[llength $bare] tie nets left with their tie cell alone and no wire"
puts $file ""
puts $file "timing with the layout constraints (ps)   before   after"
foreach label {"setup WNS, slow" "hold WNS, fast" "pins over the slew limit"} before $timing_before \
    after $timing_after {
    puts $file [format "%-40s %8.1f %8.1f" $label $before $after]
}
puts $file ""
puts $file "scan stitching of the flops taken"
foreach item $stitched {
    lassign $item flop index after length detour
    puts $file [format "%-22s chain %-4d before %-40s %4d flops, %.1f um more wire" $flop $index $after $length $detour]
}
puts $file ""
puts $file "gate assignment"
foreach gate $gates {
    set name [lindex $gate 0]
    set inst [dict get $chosen $name]
    lassign [place_of $inst] x y
    puts $file [format "%-24s %-22s %-22s (%.1f, %.1f)" $name [lindex $gate 1] [$inst getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file

write_db $::env(OUTPUT)
if {$violations} {
    utl::error FLW 1127 "metal fix: $violations routing violations"
}
