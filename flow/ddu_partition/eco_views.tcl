# one corner a session, with the threshold voltages of the ECO
set corner $::env(CORNER_NAME)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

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
