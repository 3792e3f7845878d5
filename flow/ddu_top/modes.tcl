source [file join [file dirname [info script]] setup.tcl]
load_design route

# one sign-off mode on the routed wires, which the timer sees only once the extraction is read
use_mode $::env(REPORT_MODE)
foreach corner {slow fast} {
    read_spef -corner $corner $results/route.spef
}
# the constraints again, as sign-off reads them after the extraction, so that the port budgets
# take their reference registers on the extracted wires
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] reports.tcl]
report_stage route.$::env(REPORT_MODE)
