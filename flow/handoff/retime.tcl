# one delivered level in one mode and corner, from its own netlist, parasitics and constraints
puts "netlist $::env(NETLIST)"
puts "parasitics $::env(SPEF)"
puts "constraints $::env(SDC)"
puts "liberty $::env(LIBS)"
foreach file [list {*}$::env(LEFS) {*}$::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "fault: missing $file"
        exit 1
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# as sign-off times: propagated clocks, on-chip variation, and recovery and removal with setup and hold
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

report_parasitic_annotation
set_cmd_units -time ps
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "fault: no $check paths"
        exit 1
    }
    set worst [lindex $paths 0]
    puts [format "worst %s %.3f ps, %s to %s" $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
