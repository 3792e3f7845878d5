# one corner and one mode a session: with several corners loaded, every view takes the slow
# clock-to-output
set corner $::env(CORNER_NAME)
set mode $::env(SIGNOFF_MODE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

read_db $::env(DATABASE)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(SPEF)

set name [expr {$mode eq "func" ? "ddu_top_$corner" : "ddu_top_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name ddu_top $::env(VIEWS)/$name.lib
