# one corner and one mode a session, on the delivered parasitics and constraints of the corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}

read_db $::env(DATABASE)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(SPEF)

set name [file rootname [file tail $::env(LIBERTY)]]
write_timing_model -library_name $name -cell_name ddu_partition $::env(LIBERTY)
