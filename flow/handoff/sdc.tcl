# one mode a session, written out as plain SDC
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Port delays then count from the registers' mean clock arrival, as they do once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
