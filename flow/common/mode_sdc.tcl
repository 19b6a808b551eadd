# ============================================================================
# mode_sdc.tcl : one mode's constraints written out for hand-off
# ============================================================================

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# The level's SDC chooses its mode from SIGNOFF_MODE and reads the built tree
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
source $::env(VIEW_SDC_IN)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
