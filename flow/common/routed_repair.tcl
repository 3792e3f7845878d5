source [file join [file dirname [info script]] extraction.tcl]

# what each net joins, with the cells' places; a swap of threshold voltage keeps the wires
proc routed_net_pins {block} {
    set table {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set table [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            regsub {_(SL|L|R)$} [[$inst getMaster] getName] {} footprint
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] $footprint
        }]]
    }
    return $table
}

# Sign-off reads its extraction before the constraints, so the port budgets take their reference
# register on the extracted wires. The constraints are read again after each extraction to match.
proc read_signoff_parasitics {platform spef sdc} {
    extract_signoff_spef $platform $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Repair on sign-off's extraction, which the caller has read, until setup and hold meet or the
# rounds run out. Each round runs the caller's repair, legalizes its cells, routes the nets that
# changed and extracts again.
# A caller that changed cells itself passes the nets as they were routed (before), and the first
# round routes those changes even where timing meets. The first round runs the repair script,
# later ones the again script where there is one.
# A round is accepted with hold up to 1 ps under the margin, since incremental routing gives back
# a fraction of a ps on some padded ends and another round would only chase that. A setup miss
# that stands before the first round gets that round alone, and later rounds only win back what
# the rounds cost it, since the flow reads some port paths harsher than sign-off and those may
# never close here.
proc repair_on_signoff_extraction {options} {
    set block [ord::get_db_block]
    set hold_margin [dict get $options hold_margin]
    set fillers [dict get $options fillers]
    set before [expr {[dict exists $options before] ? [dict get $options before] : {}}]
    for {set round 1} {1} {incr round} {
        set setup [sta::worst_slack -max -corner slow]
        set hold [sta::worst_slack -min -corner fast]
        utl::info FLW 990 [format "%s, round %d: setup %.2f ps at slow, hold %.2f ps at fast on sign-off's extraction" \
            [dict get $options label] $round $setup $hold]
        if {$round == 1} {
            set setup_floor [expr {min(0.0, $setup)}]
        }
        set setup_met [expr {$setup >= ($round == 1 ? 0.0 : $setup_floor)}]
        if {$setup_met && $hold >= $hold_margin - 1 && ![dict size $before]} break
        if {$round > [dict get $options rounds]} {
            utl::warn FLW 991 "[dict get $options label]: timing still misses after [dict get $options rounds] rounds"
            break
        }
        if {$round > 1 && !$changed} {
            utl::warn FLW 993 "[dict get $options label]: timing still misses, and the last repair changed no connection"
            break
        }

        if {![dict size $before]} {
            set before [routed_net_pins $block]
        }
        if {[llength $fillers]} {
            remove_fillers
        }
        if {$round > 1 && [dict exists $options again]} {
            uplevel #0 [dict get $options again]
        } else {
            uplevel #0 [dict get $options repair]
        }
        detailed_placement
        if {[llength $fillers]} {
            filler_placement $fillers
            global_connect
        }
        check_placement

        # nets whose cells or pins changed lose their wires and are routed again
        global_route -start_incremental
        set changed 0
        dict for {name pins} [routed_net_pins $block] {
            if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
        global_route -end_incremental
        set before {}
        utl::info FLW 992 "[dict get $options label], round $round: $changed nets changed by the repair"

        # the repair also strips the wires of nets that it tried and took back
        detailed_route {*}[dict get $options route_args]

        read_signoff_parasitics [dict get $options platform] [dict get $options spef] [dict get $options sdc]
    }
}
