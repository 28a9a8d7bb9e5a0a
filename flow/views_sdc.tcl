# DESIGN
# All three corners are loaded, so that the reference register of the port
# delays is the one nearest the mean arrival at every corner.
define_corners ss tt ff
foreach corner {ss tt ff} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(OUT_SDC)
