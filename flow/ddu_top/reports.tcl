# timing and size at the slow corner, hold at the fast one
proc report_stage {name} {
    global results
    set path $results/$name
    report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $path.setup.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $path.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.electrical.txt

    set flops 0
    set gates 0
    set cells 0
    set macros 0
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            incr physical
        } else {
            incr cells
            if {[string match ICG* [$master getName]]} {
                incr gates
            } elseif {[$master isSequential]} {
                incr flops
            }
        }
    }
    set file [open $path.summary.txt w]
    puts $file [format "setup WNS %.1f ps, TNS %.1f ps at slow" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    puts $file [format "hold WNS %.1f ps at fast" [sta::worst_slack -min -corner fast]]
    puts $file "cells $cells (flops $flops, clock gates $gates), macros $macros, taps, end caps and fillers $physical"
    close $file
    report_design_area
    puts [exec cat $path.summary.txt]
}
