set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1000}]
set ring_period 5000
if {$mode eq "shift"} {
    set period 10000
    set ring_period 10000
}

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the lane buffers have typical views only: their delays and their setup and hold requirements are
# derated by 10% at every corner and in every mode, so that each requirement is 10% larger than
# the view gives (a hold of 50 ps is checked as 55 ps)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# test controls
if {$mode eq "func"} {
    # mission and capture: scan muxes and clock gate test enables are off
    set_case_analysis 0 [get_ports scan_en]
    # mission and capture: the reset synchronizers are in the path
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift: every flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # shift: the reset pins reach the logic past the synchronizers
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

if {$mode eq "shift"} {
    set input_max 4000
    set output_max 4000
    set ring_max 4000
} else {
    set input_max 380
    set output_max 475
    set ring_max 2500
}
# the gather engines sit across the die: their ready inputs get the budget of the data that the
# top sends them, which is tighter than the loader's, and never less than the loader's
set stack_ready_max [expr {max($input_max, $output_max)}]

# loader
set loader_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core -max $input_max $loader_inputs
set_input_delay {*}$core -min 0 $loader_inputs
set_output_delay {*}$core -max $output_max [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# unique keys and inverse maps
set stack_inputs [get_ports {uk*_ready im*_ready}]
set stack_outputs [get_ports {uk*_valid uk*_data[*] im*_valid im*_data[*]}]
set_input_delay {*}$core -max $stack_ready_max $stack_inputs
set_input_delay {*}$core -min 0 $stack_inputs
set_output_delay {*}$core -max $output_max $stack_outputs
set_output_delay {*}$core -min 0 $stack_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $ring_max $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_max $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan chains, the last one on ring_clk
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs [get_ports {scan_in[*]} -filter "name != scan_in\[$ring_chain\]"]
set core_scan_outputs [get_ports {scan_out[*]} -filter "name != scan_out\[$ring_chain\]"]
set_input_delay {*}$core -max $input_max $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $output_max $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max $input_max [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max $output_max [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]
if {$mode ne "shift"} {
    # outside shift the scan inputs reach only scan-data pins that no capture reads: equivalence of
    # the stitched netlist against the RTL with scan_en held at 0 finds no register that depends on
    # scan_in, so only their setup is dropped and their hold stays checked
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # outside shift nothing samples the scan outputs: the RTL ties every scan_out low and the
    # stitched chains drive them only for shift, so they carry no function and keep only hold
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# test controls
# scan_en and test_mode change only between shift and capture, and sign-off holds them by case
# analysis, so the layout flow gives them the whole cycle and still builds and sizes their trees
set test_controls [get_ports {scan_en test_mode}]
set control_max [expr {$mode eq "flow" ? 0 : $input_max}]
set_input_delay {*}$core -max $control_max $test_controls
set_input_delay {*}$core -min 0 $test_controls
if {$mode eq "flow"} {
    # they settle for many cycles between shift and capture, while the partitions' own trees for
    # them take most of a cycle, so the layout flow gives these paths two cycles
    set_multicycle_path 2 -setup -from $test_controls
    set_multicycle_path 1 -hold -from $test_controls
}

# resets
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $input_max [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$ring -max $ring_max [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
    # test_mode bypasses the reset synchronizers in shift, so what their own stages hold is not
    # used there and the removal of their asynchronous resets is not checked
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {*reset*sync.sync_stage*_reg*/RESETN}]
} else {
    # rst_n is asserted asynchronously and released through its synchronizer, so only its wire
    # to the synchronizer is bounded, to one core cycle, and it has no hold check
    set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    # ring_rst_n likewise, to one ring cycle
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]

    # the raw reset gates each handshake output so that no transfer completes after it is asserted:
    # its assertion must reach the port within the cycle that the port's output delay leaves
    set_max_delay $period -from [get_ports rst_n] -to [get_ports {s_axis_tready uk*_valid im*_valid}]
    # the ring handshake outputs likewise, within the ring cycle
    set_max_delay $ring_period -from [get_ports ring_rst_n] -to [get_ports {ring_in_ready ring_out_valid}]
}

# crossings between clk and ring_clk
# ring requests and responses cross through request and acknowledge handshakes with held data,
# so data and request are only held to arrive within one core cycle of each other
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# held data has no hold requirement across the handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
