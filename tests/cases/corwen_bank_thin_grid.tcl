# ============================================================================
# corwen_bank_thin_grid.tcl : bank with five M6 supply pins in six removed
# ============================================================================

# Writes THIN_ODB from the bank database in ODB. Of each net's M6 straps,
# which are also its supply pins, only every sixth is kept (3 of 16). The straps go
# with their pins and the vias that land on them, so the grid stays
# connected through its M5 straps but is fed from a sixth of the pins.
# The partition's IR check must fail on that database. With every fourth
# kept, the grid of R41 dropped 0.343% (VDD) and 0.359% (VSS) in the storm,
# under the 0.4% limit, and the bad case no longer failed; with every
# eighth, part of the grid lost its feed and the check stopped (PSM-0069)
# before its verdict. With every sixth R41's grid drops 0.476% and 0.502%.
proc dropped_row {box dropped} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row $dropped {
        lassign $row low high
        if {$centre >= $low && $centre <= $high} {
            return 1
        }
    }
    return 0
}

read_db $::env(ODB)

set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rows {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend rows [list [$box yMin] [$box yMax]]
            }
        }
    }
    set rows [lsort -unique -integer -index 0 $rows]
    set dropped {}
    foreach row $rows index [lsearch -all $rows *] {
        if {$index % 6 != 0} {
            lappend dropped $row
        }
    }

    set shapes 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set name_of [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
                set upper [regexp {(M5_M6|5_6)} $name_of]
            } else {
                set upper [expr {[[$box getTechLayer] getName] eq "M6"}]
            }
            if {$upper && [dropped_row $box $dropped]} {
                odb::dbSBox_destroy $box
                incr shapes
            }
        }
    }
    # A pin holds all the net's straps as boxes, so it is laid again with
    # the kept ones.
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[dropped_row $box $dropped]} {
                    incr pins
                } else {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $kept {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus $status
        }
    }
    puts "$name: [llength $dropped] of [llength $rows] M6 straps removed, $shapes shapes and $pins pins"
}

file mkdir [file dirname $::env(THIN_ODB)]
write_db $::env(THIN_ODB)
