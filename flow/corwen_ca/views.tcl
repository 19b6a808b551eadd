# ============================================================================
# views.tcl : abstract and one corner's timing view
# ============================================================================

# One corner is loaded per session. With several loaded, the fast view took
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(TOP_VIEW_CORNER)
set views  $::env(TOP_VIEWS_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(TOP_VIEW_SPEF)

# The views SDC is the functional SDC without set_driving_cell, which
# write_timing_model would count into every arc. It is read on the built
# tree, and the parasitics again after its set_load.
set ::clock_tree_built 1
source $::env(TOP_VIEW_SDC)
read_spef $::env(TOP_VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name corwen_ca_$corner -cell_name corwen_ca \
    $views/corwen_ca_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/corwen_ca.lef
}
report_worst_slack -max
report_worst_slack -min
