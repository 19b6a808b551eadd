# ============================================================================
# eco.tcl : swaps, resizes and buffers on the routed top
# ============================================================================

# Sourced by the fill stage (PRE_FILLCELL_TCL) on the routed database. The
# changes are found in a session of its own (eco_analysis.tcl), which
# extracts the routed database, and applied here to the database as routed:
#
# - threshold-voltage swaps, which keep every wire, since each ASAP7 cell has
#   one outline in every flavour;
# - port register clock pins moved to another leaf net of their clock gate;
# - port and net drivers raised to a stronger buffer, and slew repeaters,
#   clock repeaters, clock delay buffers and hold buffers inserted, with only
#   these cells free to move in legalization; the nets whose pins changed
#   lose their wires and are routed again, and every other wire stays.
#
# The fill that routing was run with (fill.tcl) is taken out for
# legalization to find room, and this stage places it again.
set analysis [file join [file dirname [info script]] eco_analysis.tcl]
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $analysis >@ stdout 2>@ stderr

set block [ord::get_db_block]

proc eco_read_list {name} {
    set file [file join $::env(RESULTS_DIR) $name]
    if {![file exists $file]} {
        error "eco.tcl: the analysis wrote no $file"
    }
    set list [open $file]
    set lines {}
    foreach line [split [string trim [read $list]] \n] {
        if {$line ne ""} {
            lappend lines $line
        }
    }
    close $list
    return $lines
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set count 0
foreach line [eco_read_list eco_swaps.txt] {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "eco.tcl: $name is not a $old in the routed database"
    }
    replace_cell [get_cells $name] $new
    incr count
}
puts "ECO: $count cells swapped on the routed database"

# ----------------------------------------------------------------------------
# Resizes and buffers
# ----------------------------------------------------------------------------

set resizes [eco_read_list eco_resizes.txt]
set buffers [eco_read_list eco_buffers.txt]
set rehooks [eco_read_list eco_rehooks.txt]
if {![llength $resizes] && ![llength $buffers] && ![llength $rehooks]} {
    puts "ECO: no cell to resize, no buffer to insert and no clock pin to move"
    return
}

source [file join [file dirname [info script]] routing.tcl]
global_route -start_incremental
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Nets whose pins change, by name
set touched {}

set count 0
foreach line $resizes {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "eco.tcl: $name is not a $old in the routed database"
    }
    replace_cell [get_cells $name] $new
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    incr count
}
puts "ECO: $count drivers resized"

# Port registers' clock pins to another leaf net of their gate
foreach line $rehooks {
    lassign $line name pin old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco.tcl: no $name in the routed database"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $new]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old || $net eq "NULL"} {
        error "eco.tcl: $name/$pin is not on $old, or there is no net $new"
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched $old 1
    dict set touched $new 1
}
puts "ECO: [llength $rehooks] clock pins moved to another leaf"

set count 0
set inserted 0
foreach line $buffers {
    lassign $line kind net cell x y chain pins
    # One name at a time: get_pins does not take a list whose names carry
    # escaped brackets.
    set loads {}
    foreach pin $pins {
        lappend loads {*}[get_pins -quiet $pin]
    }
    if {[llength $loads] != [llength $pins]} {
        error "eco.tcl: load pins of $net not found"
    }
    # The net as it reaches the loads now (a name from the analysis can need
    # escapes that get_nets does not take)
    dict set touched [[sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] getName] 1
    for {set link 0} {$link < $chain} {incr link} {
        # Each buffer of a chain goes on the net that now reaches the loads.
        set current [get_nets -of_objects [lindex $loads 0]]
        insert_buffer -net $current -load_pins $loads -buffer_cell $cell \
            -location [list $x $y] -buffer_name eco_${kind}_${count}_$link \
            -net_name eco_${kind}_net_${count}_$link
        # The new net's name gets a number appended: take it from a load.
        set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
        if {$kind in {clock skew}} {
            $new_net setSigType CLOCK
        }
        dict set touched [$new_net getName] 1
        incr inserted
    }
    incr count
}
puts "ECO: $count insertions, $inserted buffers"

detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco.tcl: touched net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
set drc $::env(REPORTS_DIR)/eco_drc.rpt
file delete -force $drc
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $drc -verbose 1

# The router writes its last markers; a route that leaves any is a failed
# run. A report that is missing fails too.
if {![file exists $drc]} {
    error "eco.tcl: detailed routing wrote no $drc"
}
set report [open $drc]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
    error "eco.tcl: detailed routing after the ECO left $markers violations ($drc)"
}
puts "ECO: routed again with no violation"
