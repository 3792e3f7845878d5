# a summary line for each figure, then the full paths
proc summary {label paths} {
    if {![llength $paths]} {
        puts "fault: no path for $label"
        set ::failed 1
        return
    }
    # one path a group comes back, so the worst is taken over the groups
    set path [lindex [lsort -real -index 0 [lmap end $paths { list [get_property $end slack] $end }]] 0 1]
    puts [format "%-28s %7.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set failed 0
foreach file [list {*}$::env(LIBS) $::env(DATABASE) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        puts "fault: missing $file"
        exit 1
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# register file pins
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
puts "[llength $macros] register files, [llength $macro_pins] input pins"
if {![llength $macro_pins]} {
    puts "fault: no register file pins"
    exit 1
}

puts "\n== summary, $::env(SIGNOFF_MODE) at $::env(CORNER_NAME), period $::env(CLOCK_PERIOD) ps"
summary "hold, worst" [find_timing_paths -path_delay min]
summary "setup, worst" [find_timing_paths -path_delay max]
summary "hold, register file pin" [find_timing_paths -path_delay min -to $macro_pins]
summary "setup, register file pin" [find_timing_paths -path_delay max -to $macro_pins]
set ready [get_ports -quiet {uk*_ready im*_ready}]
if {[llength $ready]} {
    summary "setup, from ready inputs" [find_timing_paths -path_delay max -from $ready]
}

puts "\n== paths"
report_checks -path_delay min -digits 1
report_checks -path_delay min -to $macro_pins -digits 1
report_checks -path_delay max -to $macro_pins -digits 1
if {[llength $ready]} {
    report_checks -path_delay max -from $ready -digits 1
}
exit $failed
