# ============================================================================
# write_netlist.tcl : netlist of a database for activity simulation
# ============================================================================

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "write_netlist.tcl: no database in ODB"
    exit 1
}
read_db $::env(ODB)

# Tap, fill and decap cells have no signal pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist.tcl: $::env(NETLIST) from $::env(ODB)"
