# ============================================================================
# global_place_post.tcl : after global placement
# ============================================================================

# The port registers were fixed for the global placer only
# (global_place_pre.tcl). Detailed placement legalizes them from here.
foreach inst $::port_register_insts {
    $inst setPlacementStatus PLACED
}
puts "Port registers freed: [llength $::port_register_insts]"

# The pending table's partial blockage (global_place_pre.tcl) is for the global
# placer only: detailed placement's checks take it as blocked rows and fail
# on the taps and end caps under it (DPL-0004). It is lifted here, and the
# scan chains are stitched.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
if {$lifted != 1} {
    error "global_place_post.tcl: expected the pending table's partial blockage, found $lifted"
}
puts "Partial placement blockage over the pending table lifted"

source [file join [file dirname [info script]] scan_chains.tcl]
