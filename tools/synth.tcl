set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_OUT)
set reports [file rootname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib $::env(SYNTH_LIBS) {
    set lef $platform/lef/[file rootname [file tail $lib]].lef
    if {[string match fake* [file tail $lib]] && [file exists $lef]} {
        read_lef $lef
    }
}
flow_source $platform/setRC.tcl

# registers pair by name with the source for the sign-off proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options $::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $netlist
report_cell_usage > $reports.cells.txt
report_design_area > $reports.area.txt
report_checks -path_count 20 -group_path_count 20 > $reports.paths.txt
report_wns > $reports.wns.txt
report_tns >> $reports.wns.txt
report_results > $reports.results.txt
