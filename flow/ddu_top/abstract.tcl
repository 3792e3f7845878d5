# early views of the partition, for the top until the routed views exist: its LEF from the
# floorplan, which already has its pins and supply straps, and one Liberty a corner from its
# placement or clock tree, each in a session of its own
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)
set corner $::env(CORNER_NAME)
set tag [dict get {slow SS fast FF} $corner]

foreach vt $::env(FLOW_VTS) {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

if {[info exists ::env(FLOORPLAN)]} {
    read_db $::env(FLOORPLAN)
    write_abstract_lef -bloat_occupied_layers $views/ddu_partition.lef
} else {
    read_db $::env(DATABASE)
    # behind the tree the model carries the partition's insertion delay, and its clock pin the
    # load of the tree's root rather than of every register
    set ::clock_tree_built [string match *cts* [file tail $::env(DATABASE)]]
    read_sdc $::env(VIEWS_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    write_timing_model -library_name ddu_partition -cell_name ddu_partition $views/ddu_partition_$corner.lib
}
