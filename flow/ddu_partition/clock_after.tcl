source $::env(DDU_ROOT)/flow/common/clock.tcl

# bank clock pins on the nearest leaf of the register tree
set block [ord::get_db_block]
set leaves [clock_leaf_drivers $block]
foreach pin $::bank_clock_pins {
    lassign $pin name terminal
    set iterm [[$block findInst $name] findITerm $terminal]
    set box [$iterm getBBox]
    set driver [nearest_instance $leaves [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $iterm connect [[$driver findITerm Y] getNet]
}
utl::info FLW 941 "[llength $::bank_clock_pins] bank clock pins joined to [llength $leaves] leaf buffers"

# port registers in LVT: their setup time is a fifth of the 150 ps boundary budget in RVT
set ports [port_registers $block {clk uk_ready im_ready scan_en test_mode}]
use_low_vt $ports
utl::info FLW 942 "[llength $ports] port registers in LVT"

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(DDU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
