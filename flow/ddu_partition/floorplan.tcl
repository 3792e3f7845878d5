source $::env(DDU_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set margin 3.0

# north edge: records and close tokens west of the clock, counters east of it, and each
# scan chain's ports over the column of flops that it is stitched through
set records {}
for {set port 0} {$port < 4} {incr port} {
    lappend records rec_valid\[$port\]
    for {set bit 0} {$bit < 48} {incr bit} {
        lappend records rec_data\[[expr {48 * $port + $bit}]\]
    }
}
lappend records close_valid {*}[bus_bits close_batch] {*}[bus_bits close_table] {*}[bus_bits credit] drained
set control [list rst_n scan_en test_mode stat_clear {*}[bus_bits stat_addr] {*}[bus_bits stat_rdata]]
set middle [expr {$width / 2}]
set north [concat [spread $records $margin [expr {$middle - 1.0}]] \
    [spread $control [expr {$middle + 1.0}] [expr {$width - $margin}]]]
set chains [llength [bus_bits scan_in]]
set column [expr {($width - 2 * $margin) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set center [expr {$margin + ($chain + 0.5) * $column}]
    lappend north [list scan_in\[$chain\] [expr {$center - 0.1}]] [list scan_out\[$chain\] [expr {$center + 0.1}]]
}
lappend north [list clk $middle]
place_pins_at $north north M5 0.192

# south edge: each sorted lane's key beside its inverse-map entry, and the readies in the
# middle, since each fans out to output registers across the whole edge
set outputs {uk_valid}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend outputs uk_ready im_ready
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend outputs uk_data\[[expr {32 * $lane + $bit}]\]
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend outputs im_data\[[expr {12 * $lane + $bit}]\]
    }
}
for {set bit 96} {$bit < 120} {incr bit} {
    lappend outputs im_data\[$bit\]
}
lappend outputs im_valid
spread_pins $outputs south M5 $margin [expr {$width - $margin}]

check_all_pins_placed

source $::env(DDU_ROOT)/scripts/scan_swap.tcl
