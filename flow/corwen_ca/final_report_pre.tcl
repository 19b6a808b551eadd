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
