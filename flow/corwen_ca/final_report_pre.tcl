# ============================================================================
# final_report_pre.tcl : name repair and layer resistance before the final
# database and report
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan port buffers without brackets
# ----------------------------------------------------------------------------

# A database placed before the scan script named its port buffers and their
# nets without brackets holds scan_in_buffer[j], scan_out_buffered[j] and
# the like, with the brackets stored unescaped. The extracted SPEF then
# names them so that the timer does not find them (STA-1648, STA-1650), and
# power and parasitics fail. They are renamed as the scan script now names
# them: a change of names only, no cell or wire moves.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(scan_(?:in|out)_buffer)\[([0-9]+)\]$} $name -> stem index]} {
        if {![$inst rename "${stem}_$index"]} {
            error "final_report_pre.tcl: cannot rename instance $name"
        }
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(scan_(?:in|out)_buffered)\[([0-9]+)\]$} $name -> stem index]} {
        if {![$net rename "${stem}_$index"]} {
            error "final_report_pre.tcl: cannot rename net $name"
        }
        incr renamed
    }
}
puts "final_report_pre.tcl: $renamed scan port buffers and nets renamed"

# ----------------------------------------------------------------------------
# M8 and M9 resistance
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the top's straps there (PSM-0021). They take the values of the
# kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# The partition's M6 obstruction back in its master
# ----------------------------------------------------------------------------

# The top is placed and routed with the partition's abstract less its M6
# obstruction, and routing.tcl blocks M6 over each partition instead (with
# the obstruction in the abstract, the global router gave M7 over the
# partitions no capacity). The final database takes the partition's
# abstract as written: its M6 rectangles go back into the master, so that
# the master is the partition's own LEF, and a later check of the routed
# wires against it finds any top wire in the partition's M6.
set lef_path $::env(BANK_ABSTRACT_LEF)
set file [open $lef_path]
set inside_macro 0
set inside_obs 0
set layer ""
set rects {}
foreach line [split [read $file] \n] {
    if {[regexp {^MACRO\s+corwen_bank\s*$} $line]} { set inside_macro 1; continue }
    if {!$inside_macro} continue
    if {[regexp {^\s*OBS\s*$} $line]} { set inside_obs 1; continue }
    if {$inside_obs && [regexp {^\s*END\s*$} $line]} { set inside_obs 0; continue }
    if {[regexp {^END\s+corwen_bank} $line]} break
    if {!$inside_obs} continue
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend rects [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    }
}
close $file
if {![llength $rects]} {
    error "final_report_pre.tcl: no M6 obstruction of corwen_bank in $lef_path"
}
set master [[ord::get_db] findMaster corwen_bank]
if {$master eq "NULL"} {
    error "final_report_pre.tcl: no corwen_bank master in the database"
}
set m6 [[ord::get_db_tech] findLayer M6]
set present {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
        lappend present [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set added 0
foreach rect $rects {
    if {$rect in $present} continue
    odb::dbBox_create $master $m6 {*}$rect
    incr added
}
puts "final_report_pre.tcl: corwen_bank master given $added M6 obstruction rectangles of $lef_path"
