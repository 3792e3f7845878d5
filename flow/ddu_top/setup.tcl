set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set vts [expr {[info exists ::env(TOP_VTS)] ? $::env(TOP_VTS) : {L R}}]

# timing views
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt $vts {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # the lane buffers have one typical view for both corners
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_liberty -corner slow $::env(PART_LIB_SLOW)
read_liberty -corner fast $::env(PART_LIB_FAST)

# the design: from the netlist at the floorplan, else from the last stage's database
proc load_design {previous} {
    global platform vts results
    if {$previous eq ""} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt $vts {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeregfile_64x64.lef
        read_lef $::env(PART_LEF)
        read_verilog $::env(NETLIST)
        link_design ddu_top
    } else {
        read_db $results/$previous.odb
    }
    # port delays count from the registers' mean clock arrival once the tree stands
    set ::clock_tree_built [expr {$previous in {cts route}}]
    read_sdc $::env(TOP_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
}

# saved after every stage, with a DEF for the open tools and sign-off
proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    write_verilog $results/$name.v
}

# a sign-off mode's constraints in place of the flow's own, once a session: the first mode takes
# over the corners of the flow's and drops its constraints
proc use_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set_mode $mode
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}
