# one corner a session: with several loaded, every view takes the slow clock-to-output
set corner $::env(CORNER_NAME)
set kind [dict get {slow SS fast FF typical TT} $corner]
set library $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(FLOW_VTS) {
    foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
        AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
        read_liberty $library/asap7sc7p5t_[format $group $vt $kind]
    }
}
read_liberty $library/fakeregfile_32x46.lib

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source [file join [file dirname [info script]] .. common extraction.tcl]
extract_signoff_spef $::env(PLATFORM_DIR) $::env(VIEWS)/ddu_partition_$corner.spef
read_spef $::env(VIEWS)/ddu_partition_$corner.spef

write_timing_model -library_name ddu_partition_$corner -cell_name ddu_partition $::env(VIEWS)/ddu_partition_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $::env(VIEWS)/cover.lef
    write_verilog $::env(VIEWS)/ddu_partition.v
}
