# one corner and one mode a session: with several corners loaded, every view takes the slow
# clock-to-output
set corner $::env(CORNER_NAME)
set mode $::env(SIGNOFF_MODE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The func session of each corner extracts the parasitics, and the shift session reads them back.
set spef $::env(VIEWS)/ddu_top_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

set name [expr {$mode eq "func" ? "ddu_top_$corner" : "ddu_top_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name ddu_top $::env(VIEWS)/$name.lib
