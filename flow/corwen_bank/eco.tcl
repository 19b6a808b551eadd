# ============================================================================
# eco.tcl : threshold-voltage swaps on the routed partition
# ============================================================================

# Sourced by the fill stage (PRE_FILLCELL_TCL) on the routed database. Each
# ASAP7 cell has the same layout in every threshold flavour, so a swap keeps
# every wire. The flow synthesizes and repairs without SLVT cells, and this
# stage uses them only on what its own extraction of the routed database
# still finds late or slow. In run R22 detailed routing took nets round the
# pending table, and sign-off found a clock gate enable 54 ps late and 49
# pins over 0.2 ns of slew that the global route estimate had met.

# The swaps are found in a session of its own (eco_analysis.tcl), which
# extracts the routed database, and applied here to the database as routed.
set analysis [file join [file dirname [info script]] eco_analysis.tcl]
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $analysis >@ stdout 2>@ stderr

set list [open $::env(RESULTS_DIR)/eco_swaps.txt]
set count 0
foreach line [split [string trim [read $list]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name old new
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "eco.tcl: $name is not a $old in the routed database"
    }
    replace_cell [get_cells $name] $new
    incr count
}
close $list
puts "ECO: $count cells swapped on the routed database"

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# The buffers that the analysis asks for are inserted with only themselves
# free to move, and the nets whose loads changed are routed again; every
# other wire stays. The fill that routing was run with is taken out for
# legalization to find room, and this stage places it again.
set list [open $::env(RESULTS_DIR)/eco_buffers.txt]
set buffers [split [string trim [read $list]] \n]
close $list
if {[llength $buffers] && [lindex $buffers 0] ne ""} {
    set block [ord::get_db_block]
    source [file join [file dirname [info script]] routing.tcl]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set touched {}
    set count 0
    foreach buffer $buffers {
        lassign $buffer kind net cell x y pins
        set loads [get_pins $pins]
        if {[llength $loads] != [llength $pins]} {
            error "eco.tcl: load pins of $net not found"
        }
        insert_buffer -net [get_nets $net] -load_pins $loads -buffer_cell $cell \
            -location [list $x $y] -buffer_name eco_${kind}_$count -net_name eco_${kind}_net_$count
        # The new net's name gets a number appended: take it from a load.
        set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
        if {$kind eq "clock"} {
            $new_net setSigType CLOCK
        }
        lappend touched [sta::sta_to_db_net [get_nets $net]] $new_net
        incr count
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    puts "ECO: $count buffers inserted and routed"
} else {
    puts "ECO: no buffers to insert"
}
