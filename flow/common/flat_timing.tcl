set faults {}
proc fault {kind text} {
    lappend ::faults $kind
    puts "fault: $kind: $text"
}

proc verdict {} {
    puts "\n== verdict"
    if {[llength $::faults]} {
        puts "flat timing $::env(SIGNOFF_MODE) $::env(CORNER_NAME): FAIL ([join [lsort -unique $::faults] {, }])"
        exit 1
    }
    puts "flat timing $::env(SIGNOFF_MODE) $::env(CORNER_NAME): PASS"
    exit 0
}

# the first few of a list
proc some {items} {
    if {[llength $items] > 6} { return "[lrange $items 0 5] ..." }
    return $items
}

# Runs a script at the top level with its printout kept in ::printed, and returns its error or
# nothing. The printout is taken by with_output_to_variable, which in some timers runs its body
# in a scope of its own and gives no error back.
proc quietly {script} {
    set ::code 0
    with_output_to_variable ::printed [list uplevel #0 "set ::code \[catch [list $script] ::failure\]"]
    expr {$::code ? $::failure : ""}
}

# a few lines of what a command printed, and how many of them were warnings
proc quoted {text} {
    set lines [split [string trim $text] \n]
    foreach line [lrange $lines 0 4] { puts "  $line" }
    if {[llength $lines] > 5} { puts "  ... [expr {[llength $lines] - 5}] more lines" }
    llength [lsearch -all -nocase $lines *warning*]
}

puts "== inputs"
set top $::env(TOP)
set block $::env(BLOCK)
foreach name {TOP_NETLIST BLOCK_NETLIST TOP_SPEF BLOCK_SPEF SDC} {
    puts [format "%-14s %s" [string tolower $name] $::env($name)]
}
puts [format "%-14s %s" mode $::env(SIGNOFF_MODE)]
puts [format "%-14s %s" corner $::env(CORNER_NAME)]
if {[info exists ::env(CLOCK_PERIOD)]} {
    puts [format "%-14s %s" clock_period $::env(CLOCK_PERIOD)]
}
foreach file [list {*}$::env(LIBS) $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_SPEF) \
    $::env(SDC)] {
    if {![file readable $file]} { fault read "missing $file" }
}
if {[llength $::faults]} verdict

# libraries and netlists
foreach lib $::env(LIBS) {
    if {[catch { read_liberty $lib } message]} { fault read "$lib: $message" }
}

# a timer that links from LEF alone gets the cells' and macros' LEF files
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        if {[catch { read_lef $lef } message]} { fault read "$lef: $message" }
    }
}
if {[catch {
    read_verilog $::env(BLOCK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
} message]} {
    fault read $message
    verdict
}

# the block is a module of the same design, so its copies are linked flat with the top
# A timer whose network is always hierarchical has no -hier option.
puts "\n== link"
if {[quietly {link_design -hier $top}] ne "" && [set failure [quietly {link_design $top}]] ne ""} {
    fault link "$top does not link: $failure"
    verdict
}
quoted $printed
if {[catch { get_cells -hier * } cells] || ![llength $cells]} {
    fault link "$top does not link"
    verdict
}

# physical-only cells have neither Liberty nor pins, every other cell needs both
set masters [dict create]
foreach cell $cells {
    if {![get_property $cell is_hierarchical]} { dict lappend masters [get_property $cell ref_name] $cell }
}
set empty 0
dict for {master cells} $masters {
    if {[llength [get_lib_cells -quiet */$master]]} continue
    if {[llength [get_pins -quiet -of_objects $cells]]} {
        fault link "[llength $cells] cells of $master have pins but no Liberty"
    } else {
        incr empty [llength $cells]
    }
}
puts "$empty cells without pins or timing (fill, decap, taps)"

set copies [get_cells -filter "ref_name == $block" *]
if {![llength $copies]} {
    fault link "$top holds no $block"
    verdict
}
puts "copies of $block: [join [lmap copy $copies { get_full_name $copy }]]"
set boundary [dict create]
foreach copy $copies {
    set open [lmap pin [get_pins -of_objects $copy] {
        dict set boundary [get_full_name $pin] [get_property $pin direction]
        if {[llength [get_nets -quiet -of_objects $pin]]} continue
        get_full_name $pin
    }]
    if {[llength $open]} {
        fault link "[llength $open] pins of [get_full_name $copy] reach no net of the top: [some $open]"
    }
}

# a net inside a copy that carries one of its inputs is driven from the top
set undriven {}
set failure [quietly {
    foreach net [get_nets -hier *] {
        if {[dict exists $boundary [get_full_name $net]] && [dict get $boundary [get_full_name $net]] eq "input"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]]} continue
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} continue
        if {[llength [get_pins -quiet -of_objects $net]]} { lappend undriven [get_full_name $net] }
    }
}]
if {$failure ne ""} { fault section "no check of drivers: $failure" }
if {[llength $undriven]} {
    fault link "[llength $undriven] nets have loads but no driver: [some $undriven]"
}

# parasitics, the top's own and each copy's under its instance
puts "\n== parasitics"
if {[set failure [quietly {read_spef $::env(TOP_SPEF)}]] ne ""} {
    fault read "$::env(TOP_SPEF): $failure"
} elseif {[set warned [quoted $printed]]} {
    fault read "$warned warnings while reading $::env(TOP_SPEF)"
}
foreach copy $copies {
    set path [get_full_name $copy]
    if {[set failure [quietly {read_spef -path $path $::env(BLOCK_SPEF)}]] ne ""} {
        fault read "$::env(BLOCK_SPEF) at $path: $failure"
    } elseif {[set warned [quoted $printed]]} {
        fault read "$warned warnings while reading $::env(BLOCK_SPEF) at $path"
    }
}

# constraints as sign-off reads them after the tree
puts "\n== constraints"
set ::clock_tree_built 1
if {[catch { read_sdc $::env(SDC) } message]} {
    fault read "$::env(SDC): $message"
    verdict
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# recovery and removal count with setup and hold below
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The top's constraints derate only the top's macros. Cells with typical views only get the same
# 10% here on their delays and on their setup and hold requirements wherever they are placed, as
# the block's own constraints give its banks.
foreach master $::env(TYPICAL_ONLY) {
    set lib_cells [get_lib_cells -quiet */$master]
    if {![llength $lib_cells]} continue
    set_timing_derate -early -cell_delay 0.90 $lib_cells
    set_timing_derate -late -cell_delay 1.10 $lib_cells
    set_timing_derate -early -cell_check 1.10 $lib_cells
    set_timing_derate -late -cell_check 1.10 $lib_cells
}
report_clock_properties

puts "\n== annotation"
# drivers of nets without loads need no parasitics
quietly {report_parasitic_annotation -report_unannotated}
set annotation $printed
if {[llength [regexp -all -inline {Found \d+ } $annotation]] != 2} {
    fault section "no count of unannotated drivers"
}
# a net inside a copy that carries one of its outputs has its loads in the top
set listed 0
set missing {}
set failure [quietly {
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+} $name]} continue
        incr listed
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports -quiet $name] }
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
            # an output pin left open, such as a full adder's unused carry, drives nothing
            if {![llength $net]} continue
            set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
            if {!$loads && ![dict exists $boundary [get_full_name $net]]} continue
        }
        lappend missing $name
    }
}]
if {$failure ne ""} { fault section "no check of annotation: $failure" }
puts "[expr {$listed - [llength $missing]}] of $listed drivers without full parasitics have no loads"
if {[llength $missing]} {
    fault annotation "[llength $missing] drivers of loaded nets lack parasitics in full or in part: [some $missing]"
}

# worst path of each pair of levels, keyed by where it starts and where it ends
proc level {pin} {
    foreach copy $::copies {
        set path [get_full_name $copy]
        if {[string first $path/ [get_full_name $pin]] == 0} { return $path }
    }
    return top
}

set paths $::env(PATHS)
file delete $paths
foreach {side check} {max setup min hold} {
    puts "\n== $check"
    set worst [dict create]
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    foreach end $ends {
        set from [get_property $end startpoint]
        set to [get_property $end endpoint]
        set key "[level $from] -> [level $to]"
        set slack [get_property $end slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $from $to]
        }
    }
    if {![dict size $worst]} {
        fault section "no $check paths"
        continue
    }

    puts "[llength $ends] endpoints"
    puts [format "%-26s %10s  %s" levels slack path]
    set lowest {}
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] slack from to
        puts [format "%-26s %10.1f  %s -> %s" $key $slack [get_full_name $from] [get_full_name $to]]
        if {$lowest eq "" || $slack < [lindex $lowest 0]} { set lowest [list $slack $from $to $key] }
    }
    lassign $lowest slack from to key
    set failing [llength [lsearch -all -exact [lmap end $ends { expr {[get_property $end slack] < 0} }] 1]]
    puts [format "worst %s slack %.1f (%s), %d endpoints below zero" $check $slack $key $failing]
    if {$slack < 0} { fault $check "worst slack [format %.1f $slack] from [get_full_name $from] to [get_full_name $to]" }

    set size [expr {[file exists $paths] ? [file size $paths] : 0}]
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] slack from to
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
            -fields {slew cap input_pin fanout} -digits 1 >> $paths
    }
    if {![file exists $paths] || [file size $paths] <= $size} { fault section "no $check path report" }
}

verdict
