# ============================================================================
# views.tcl : abstract and one corner's timing view
# ============================================================================

# One corner is loaded per session. With several loaded, the fast view took
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(BANK_VIEW_CORNER)
set views  $::env(BANK_VIEWS)

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(BANK_VIEW_SPEF)

# The views SDC is the functional SDC without set_driving_cell, which
# write_timing_model would count into every arc. It is read on the built
# tree, and the parasitics again after its set_load.
set ::clock_tree_built 1
source $::env(BANK_VIEW_SDC)
read_spef $::env(BANK_VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]

# The abstract's obstructions cover the partition's routing layers, M1 to
# M6, over its core width and its full height, whatever its own wiring
# reaches. The writer's own extent and implant layers follow the contents
# (86.0 um tall in one run and 86.1 um in the next, SLVT implants only
# where SLVT cells are), and the top's database, placed against one
# abstract, would then differ from the next partition run's.
proc normalize_obstructions {path} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    set rect  [format "     RECT  %g %g %g %g ;" \
        [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$die yMax]]]
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set out {}
    set inside 0
    foreach line $lines {
        if {[regexp {^  OBS} $line]} {
            set inside 1
            lappend out $line
            foreach layer {M1 M2 M3 M4 M5 M6} {
                lappend out "    LAYER $layer ;" $rect
            }
            continue
        }
        if {$inside && [regexp {^  END} $line]} {
            set inside 0
        }
        if {!$inside} {
            lappend out $line
        }
    }
    set file [open $path w]
    puts -nonewline $file [join $out \n]
    close $file
}

write_timing_model -library_name corwen_bank_$corner -cell_name corwen_bank \
    $views/corwen_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/corwen_bank.lef
    normalize_obstructions $views/corwen_bank.lef
}
report_worst_slack -max
report_worst_slack -min
