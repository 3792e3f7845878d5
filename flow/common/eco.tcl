# sourced by the level's eco.tcl, which sets the eco_* variables first
set platform $::env(PLATFORM_DIR)
set round $::env(ROUND)
set out [file rootname $::env(OUTPUT)]

# the design, with every threshold voltage that a swap may take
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
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]

# A net can keep the name of a port that was moved off it (a tie net left by scan stitching).
# Readers of the DEF then join it to the port, so it takes a name of its own.
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port eq "NULL" || [$port getNet] eq $net} continue
    set name net_[regsub -all {[^A-Za-z0-9]} [$net getName] _]
    while {[$block findNet $name] ne "NULL"} {
        append name _
    }
    utl::info FLW 975 "round $round: net [$net getName] renamed $name, apart from its port"
    $net rename $name
}

# the cell name without its threshold voltage, which is all that the layout sees
proc footprint {master} {
    regsub {_(SL|L|R)$} $master {} name
    return $name
}

proc physical {master} {
    expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]}
}

# logic cells and macros by name: master, place and orientation
proc cell_table {block} {
    set table {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical $master]} continue
        dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}

# what each net joins; a swap of threshold voltage alone keeps the net's wires
proc net_table {block} {
    set table {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set table [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] \
                [footprint [[$inst getMaster] getName]]
        }]]
    }
    return $table
}

# instances that differ from a reference table, by kind
proc changes {reference table} {
    set found [dict create resized {} swapped {} added {} removed {} moved {}]
    dict for {name entry} $table {
        if {![dict exists $reference $name]} {
            dict lappend found added $name
            continue
        }
        set old [dict get $reference $name]
        if {[lindex $old 0] ne [lindex $entry 0]} {
            if {[footprint [lindex $old 0]] eq [footprint [lindex $entry 0]]} {
                dict lappend found swapped $name
            } else {
                dict lappend found resized $name
            }
        }
        if {[lrange $old 1 end] ne [lrange $entry 1 end]} {
            dict lappend found moved $name
        }
    }
    dict for {name entry} $reference {
        if {![dict exists $table $name]} {
            dict lappend found removed $name
        }
    }
    return $found
}

proc changed_count {found} {
    llength [lsort -unique [concat {*}[dict values $found]]]
}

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
    list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]
}

# cells of the named instances go back from SLVT to LVT of the same size
proc keep_off_slvt {block patterns} {
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_SL $master]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
                incr count
                break
            }
        }
    }
    return $count
}

# the same cell one threshold voltage faster, or NULL
proc faster_master {master} {
    set name [$master getName]
    if {[regsub {_R$} $name _L next] || [regsub {_L$} $name _SL next]} {
        return [[ord::get_db] findMaster $next]
    }
    return NULL
}

# Repair stops once its worst end stalls, which can leave other ends that a faster flavour
# would mend. Cells along each missing path go one threshold voltage faster, the slowest
# first, until its end meets or the count reaches the limit. Cells with under 10 ps of hold
# slack are passed by, since each would cost hold buffers.
proc swap_along_missing_paths {block patterns limit} {
    set swapped {}
    for {set pass 0} {$pass < 2} {incr pass} {
        set missing {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set cells {}
            set previous 0.0
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[get_property $pin direction] eq "output" && ![catch {sta::sta_to_db_inst [$pin instance]} inst]
                    && $inst ne "NULL" && ![$inst isDoNotTouch] && [get_property $pin slack_min] >= 10.0} {
                    lappend cells [list [expr {$arrival - $previous}] $inst]
                }
                set previous $arrival
            }
            lappend missing [get_property $path endpoint] [lsort -real -decreasing -index 0 $cells]
        }
        foreach {endpoint cells} $missing {
            foreach item $cells {
                if {[get_property $endpoint slack_max] >= 0 || [llength $swapped] >= $limit} break
                set inst [lindex $item 1]
                set next [faster_master [$inst getMaster]]
                if {$next eq "NULL" || ([string match *_SL [$next getName]] &&
                    1 in [lmap pattern $patterns { string match $pattern [$inst getName] }])} continue
                $inst swapMaster $next
                lappend swapped [$inst getName]
            }
        }
    }
    return [llength [lsort -unique $swapped]]
}

# constraints at the ECO period, on wires extracted from the routed database
set ::clock_tree_built 1
source $platform/setRC.tcl
read_extraction $out.start.spef
set timing_before [timing_figures]

# registers whose inputs a later fix in metal lengthens keep more setup in hand: their clock
# pins take a larger setup uncertainty during the repair
proc reserve_setup {on} {
    foreach {pattern uncertainty} [expr {[info exists ::eco_reserve] ? $::eco_reserve : {}}] {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            utl::error FLW 979 "no clock pin matches $pattern for the reserved setup margin"
        }
        if {$on} {
            set_clock_uncertainty -setup $uncertainty $pins
        } else {
            unset_clock_uncertainty -setup $pins
        }
    }
}
reserve_setup 1

# the frozen base's cells, kept from the first round for the rounds after it
set start [cell_table $block]
if {$round == 1} {
    set file [open $::env(BASE_CELLS) w]
    dict for {name entry} $start {
        puts $file [list $name {*}$entry]
    }
    close $file
    set base $start
} else {
    set base {}
    set file [open $::env(BASE_CELLS)]
    foreach line [split [string trim [read $file]] \n] {
        dict set base [lindex $line 0] [lrange $line 1 end]
    }
    close $file
}
set allowed [expr {int(floor($::env(ECO_SHARE) / 100.0 * [dict size $base]))}]
set nets [net_table $block]

# registers, clock gates, the clock network and macros stay as the base has them
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical $master] || [$inst isDoNotTouch]} continue
    set hold [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set hold 1
        }
    }
    if {$hold} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
utl::info FLW 970 "round $round: [llength $held] registers, clock cells, clock nets and macros held"

# fillers of the kinds that the base used, in every threshold voltage, since each gap takes
# the implant of the cells beside it
set kinds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend kinds [footprint [[$inst getMaster] getName]]
    }
}
set fillers {}
foreach kind [lsort -unique $kinds] {
    foreach vt {L R SL} {
        if {[[ord::get_db] findMaster ${kind}_$vt] ne "NULL"} {
            lappend fillers ${kind}_$vt
        }
    }
}
remove_fillers

set_routing_layers -signal [join $eco_layers -] -clock [join $eco_clock_layers -]
set_global_routing_layer_adjustment [join $eco_layers -] 0.25

# setup: sizes and threshold voltages, then buffers only where those fall short
repair_timing -setup -sequence size,vt_swap -skip_last_gasp -setup_margin $eco_setup_margin
set off_slvt [keep_off_slvt $block $eco_off_slvt]

# half of what the allowance has left, so that hold repair and later rounds keep the rest
set room [expr {$allowed - [changed_count [changes $base [cell_table $block]]]}]
set swaps [swap_along_missing_paths $block $eco_off_slvt [expr {$room / 2}]]
utl::info FLW 974 "round $round: $swaps cells one threshold voltage faster along the paths that still miss"

set buffered 0
if {[sta::worst_slack -max -corner slow] < 0} {
    set buffered 1
    repair_timing -setup -sequence size,vt_swap,buffer -skip_last_gasp -setup_margin $eco_setup_margin
    incr off_slvt [keep_off_slvt $block $eco_off_slvt]
}

# hold: only the ends under the level's margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
incr off_slvt [keep_off_slvt $block $eco_off_slvt]

# Repair legalizes as it goes and may shift cells that it did not change. Those go back to
# their places and are locked with the Vt swaps, whose footprint is unchanged, so that only
# resized and new cells move.
set movable 0
set status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        lassign [dict get $start $name] master x y orient
        if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} {
            incr movable
            continue
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    } elseif {![physical [$inst getMaster]]} {
        incr movable
        continue
    }
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
utl::info FLW 971 "round $round: $movable resized or new cells to legalize, [dict size $status] locked"
detailed_placement
dict for {name was} $status {
    [$block findInst $name] setPlacementStatus $was
}
check_placement -verbose

# instances changed in this round and since the base
set table [cell_table $block]
set this_round [changes $start $table]
set cumulative [changes $base $table]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical $master] || [$master isBlock]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# Nets whose pins changed or moved lose their wires and are routed again. The incremental
# session opens only now, since it would also strip the nets of every Vt swap, whose pins
# and wires stay as they were.
global_route -start_incremental
set rerouted 0
dict for {name pins} [net_table $block] {
    if {[dict exists $nets $name] && [dict get $nets $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 973 "round $round: $rerouted nets changed by the ECO lose their wires"
global_route -end_incremental

filler_placement $fillers
global_connect
check_placement
detailed_route -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers 1] \
    -output_drc $out.drc.rpt -verbose 1
set file [open $out.drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

reserve_setup 0
read_extraction $out.spef
set timing_after [timing_figures]

# the round's record; a round over either limit fails and leaves no database
set faults {}
if {[changed_count $cumulative] > $allowed} {
    lappend faults "[changed_count $cumulative] instances changed since the base, over the $::env(ECO_SHARE)% allowance of $allowed"
}
if {100.0 * $slvt / $cells > $::env(ECO_SLVT_SHARE)} {
    lappend faults [format "SLVT share %.1f%% over %s%%" [expr {100.0 * $slvt / $cells}] $::env(ECO_SLVT_SHARE)]
}
set file [open $::env(REPORT) w]
puts $file "round $round at a clock period of $::env(CLOCK_PERIOD) ps, from [file tail $::env(DATABASE)]"
puts $file ""
puts $file [format "%-26s %10s %12s" instances "this round" "since base"]
foreach {kind label} {resized resized swapped "threshold voltage" added added removed removed moved moved} {
    puts $file [format "%-26s %10d %12d" $label [llength [dict get $this_round $kind]] [llength [dict get $cumulative $kind]]]
}
puts $file [format "%-26s %10d %12d" "changed, each once" [changed_count $this_round] [changed_count $cumulative]]
puts $file ""
puts $file [format "base instances %d, allowance %s%% = %d, used %.2f%%" [dict size $base] $::env(ECO_SHARE) $allowed \
    [expr {100.0 * [changed_count $cumulative] / [dict size $base]}]]
puts $file [format "SLVT cells %d of %d (%.1f%%, at most %s%%), %d kept off SLVT" $slvt $cells \
    [expr {100.0 * $slvt / $cells}] $::env(ECO_SLVT_SHARE) $off_slvt]
puts $file "setup step with buffers [expr {$buffered ? {run} : {not needed}}], $swaps cells swapped along missing paths"
puts $file "$rerouted nets rerouted, $violations routing violations left"
puts $file ""
puts $file "timing with the layout constraints (ps)   before   after"
foreach label {"setup WNS, slow" "setup TNS, slow" "hold WNS, fast" "hold TNS, fast"} before $timing_before after $timing_after {
    puts $file [format "%-40s %8.1f %7.1f" $label $before $after]
}
puts $file ""
if {[llength $faults]} {
    puts $file "round $round: FAIL, [join $faults {, }]"
} else {
    puts $file "round $round: PASS"
}
close $file
puts [exec cat $::env(REPORT)]
if {[llength $faults]} {
    utl::error FLW 972 "round $round failed: [join $faults {, }]"
}

foreach object $held {
    $object setDoNotTouch 0
}
write_db $::env(OUTPUT)
