# one mode and one corner a session, on the sign-off run's database and parasitics, as sign-off
# times them
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The port budgets count from the register nearest the mean clock arrival, which is chosen here
# on this corner's wires. A session without them picks another register.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
