# ============================================================================
# eco_swaps.tcl : threshold-voltage swaps for the ECO on a routed database
# ============================================================================

# Sourced by each level's eco_analysis.tcl. Each ASAP7 cell has the same
# outline in every threshold flavour, so a swap keeps every wire. The swaps
# made are kept in ::eco_swaps (name -> old master, new master) for the
# level's eco.tcl to apply to the routed database.

set ::eco_swaps {}

# A flavour that the swap may take, or "" where it has none of equal width
proc eco_flavour {inst tag} {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem old]} {
        return ""
    }
    if {$old eq $tag} {
        return ""
    }
    set new [[ord::get_db] findMaster $stem$tag]
    if {$new eq "NULL" || [$new getWidth] != [$master getWidth]} {
        return ""
    }
    return [$new getName]
}

proc eco_swap {inst tag} {
    set new [eco_flavour $inst $tag]
    if {$new eq ""} {
        return 0
    }
    set name [$inst getName]
    # A cell that the level's analysis resizes (::eco_no_swap) keeps its
    # flavour: the routed database takes swaps before resizes.
    if {[info exists ::eco_no_swap] && [dict exists $::eco_no_swap $name]} {
        return 0
    }
    if {[dict exists $::eco_swaps $name]} {
        set old [lindex [dict get $::eco_swaps $name] 0]
    } else {
        set old [[$inst getMaster] getName]
    }
    dict set ::eco_swaps $name [list $old $new]
    replace_cell [get_cells [$inst getName]] $new
    return 1
}

# The standard cells on a list of timing paths
proc eco_path_insts {paths} {
    set insts {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # A port is no cell. get_cells on the port scan_out[4], whose
            # net has another name, stopped the top's analysis with "empty
            # command name" (R44, R45, and R47's first trial).
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            # A cell with no database instance is left out (seen once, in a
            # second ECO round at the top that had made leaf driver copies).
            if {$inst in {"" NULL}} {
                continue
            }
            if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} {
                dict set insts [$inst getName] $inst
            }
        }
    }
    return [dict values $insts]
}

# The list of swaps, for the level's eco.tcl and the run record
proc eco_write_swaps {file} {
    set list [open $file w]
    dict for {name change} $::eco_swaps {
        puts $list [list $name {*}$change]
    }
    close $list
    puts "ECO: [dict size $::eco_swaps] cells to swap ($file)"
}
