set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1000}]
if {$mode eq "shift"} {
    set period 10000
}

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# port budgets count from the registers' clock, so until the tree is built no estimated
# insertion delay may move the ports against the registers
if {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency 0 [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the slot banks have typical views only: their delays and their setup and hold requirements are
# derated by 10% at every corner and in every mode, so that each requirement is 10% larger than
# the view gives (a hold of 50 ps is checked as 55 ps)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_32x46]

# test controls
if {$mode eq "func"} {
    # capture and mission mode: scan muxes and clock gate test enables are off
    set_case_analysis 0 [get_ports scan_en]
    # capture and mission mode: no test bypass
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift mode: every flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: test bypass on, as the top holds it
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads at the boundary
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 5 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# port budgets, counted inside the partition
if {$mode eq "shift"} {
    set registered 4000
    set ready 4000
    set static 4000
} else {
    set registered [expr {$period - 150}]
    set ready [expr {$period - 250}]
    set static [expr {$mode eq "flow" ? 0 : $period - 150}]
}

# records, credits, drain pulses and counters
# the top drives these from registers beside the partition, so their data changes no earlier
# than a register's clock-to-output (over 20 ps at the fast corner) after the mean arrival
set north_inputs [get_ports {rec_valid[*] rec_data[*] close_valid close_batch[*] close_table[*] stat_addr[*] stat_clear rst_n}]
set north_outputs [get_ports {credit[*] drained stat_rdata[*]}]
set_input_delay {*}$outside -max $registered $north_inputs
set_input_delay {*}$outside -min 20 $north_inputs
set_output_delay {*}$outside -max $registered $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# unique keys and inverse map
set stream_outputs [get_ports {uk_valid uk_data[*] im_valid im_data[*]}]
set stream_ready [get_ports {uk_ready im_ready}]
set_output_delay {*}$outside -max $registered $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max $ready $stream_ready
set_input_delay {*}$outside -min 0 $stream_ready

# scan chains, straight from and to the top's test ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $registered $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $registered $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {$mode ne "shift"} {
    # outside shift the scan inputs reach only scan-data pins that no capture reads
    set_false_path -setup -from $scan_inputs
    # outside shift nothing samples the scan outputs
    set_false_path -setup -to $scan_outputs
}

# test controls
# scan_en and test_mode change only between shift and capture, and sign-off holds them by case
# analysis, so the layout flow gives them the whole cycle and still builds and sizes their trees
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $static $test_controls
set_input_delay {*}$outside -min 0 $test_controls
