# one corner a session: with several loaded, every view takes the slow clock-to-output
set corner $::env(CORNER_NAME)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS)/ddu_top_$corner.spef
read_spef $::env(VIEWS)/ddu_top_$corner.spef

write_timing_model -library_name ddu_top_$corner -cell_name ddu_top $::env(VIEWS)/ddu_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $::env(VIEWS)/ddu_top.lef
}
