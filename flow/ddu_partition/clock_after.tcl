source $::env(DDU_ROOT)/flow/common/clock.tcl

# each bank's clock pins on a buffer of their own beside the bank, fed from the same net as the
# nearest leaf of the register tree; on that leaf itself, 40 um above the bank row, they slowed
# its edges to 230 ps at TT
set block [ord::get_db_block]
set leaves [clock_leaf_drivers $block]
set banks {}
foreach pin $::bank_clock_pins {
    lassign $pin name terminal
    dict lappend banks $name [[$block findInst $name] findITerm $terminal]
}
dict for {name iterms} $banks {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set leaf [nearest_instance $leaves $x $y]
    set master [$leaf getMaster]
    if {$::env(BANK_CLOCK_BUFFER) ne ""} {
        set master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
    }
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
utl::info FLW 941 "[dict size $banks] banks clocked by buffers of their own beside [llength $leaves] register tree leaves"

# port registers in LVT: their setup time is a fifth of the 150 ps boundary budget in RVT
set ports [port_registers $block {clk uk_ready im_ready scan_en test_mode}]
use_low_vt $ports
utl::info FLW 942 "[llength $ports] port registers in LVT"

# input registers a buffer ahead, because the leaves that stretch along the north pin rows came
# 15 to 30 ps late, which left no delay that meets both input setup at SS and hold at FF
set skip {clk uk_ready im_ready scan_en test_mode}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend skip [$bterm getName]
    }
}
set inputs [port_registers $block $skip INPUT]
set early [advance_registers $block $inputs]
utl::info FLW 943 "[llength $inputs] input registers on [llength $early] early leaves"
global_connect

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(DDU_SDC)
estimate_parasitics -placement
use_low_vt [leaf_port_cells $early]

# the early leaves took the size of the leaves they replaced, which spread them over 9 ps at SS
# against a window of about 10 ps between input setup at SS and hold at FF, so each is sized
# for its own registers
set margin [balance_leaves $early]
utl::info FLW 949 [format "early leaves sized, %.1f ps of slack left on the input registers" $margin]
repair_timing_helper
detailed_placement
check_placement -verbose
