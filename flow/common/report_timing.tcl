foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
if {$::env(STAGE) ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) eq "route"} {
    source [file join [file dirname [info script]] extraction.tcl]
    extract_signoff_spef $::env(PLATFORM_DIR) $::env(SPEF)
    read_spef $::env(SPEF)
    # again after the extraction, as sign-off reads them, so that the port budgets take their
    # reference register on the extracted wires
    read_sdc $::env(SDC)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
