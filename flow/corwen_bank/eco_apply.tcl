# ============================================================================
# eco_apply.tcl : one round of the ECO on the routed partition
# ============================================================================

# Sourced by eco.tcl (round 1, in the fill stage) and eco_round.tcl (round
# N > 1), after the round's analysis (eco_analysis.tcl) has written its
# lists to the results folder: eco_swaps.txt and eco_buffers.txt for round
# 1, eco_rN_swaps.txt and eco_rN_buffers.txt for round N, whose new cells
# and nets carry rN in their names.
set eco_prefix [expr {$::eco_round == 1 ? "eco_" : "eco_r${::eco_round}_"}]

set list [open $::env(RESULTS_DIR)/${eco_prefix}swaps.txt]
set count 0
foreach line [split [string trim [read $list]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name old new
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "eco_apply.tcl: $name is not a $old in the routed database"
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
set list [open $::env(RESULTS_DIR)/${eco_prefix}buffers.txt]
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
        lassign $buffer kind net cell x y pins repeater_cell repeater_x repeater_y
        set loads [get_pins $pins]
        if {[llength $loads] != [llength $pins]} {
            error "eco_apply.tcl: load pins of $net not found"
        }
        insert_buffer -net [get_nets $net] -load_pins $loads -buffer_cell $cell \
            -location [list $x $y] -buffer_name ${eco_prefix}${kind}_$count -net_name ${eco_prefix}${kind}_net_$count
        # The new net's name gets a number appended: take it from a load.
        set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
        if {$kind eq "clock"} {
            $new_net setSigType CLOCK
        }
        lappend touched [sta::sta_to_db_net [get_nets $net]] $new_net
        incr count
        # A repeater between the driver and the new buffer, whose input it
        # takes from the net (eco_analysis.tcl, more than four slow loads)
        if {$repeater_cell ne ""} {
            set new_buffer ""
            foreach iterm [$new_net getITerms] {
                if {[$iterm isOutputSignal]} { set new_buffer [$iterm getInst] }
            }
            if {$new_buffer eq ""} {
                error "eco_apply.tcl: no driver on the net of the buffer for $net"
            }
            set input [get_pins [$new_buffer getName]/A]
            insert_buffer -net [get_nets $net] -load_pins $input -buffer_cell $repeater_cell \
                -location [list $repeater_x $repeater_y] -buffer_name ${eco_prefix}${kind}_$count \
                -net_name ${eco_prefix}${kind}_net_$count
            lappend touched [sta::sta_to_db_net [get_nets -of_objects $input]]
            incr count
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # As at the top, the route can stop with DRT-1231 on a pin that the ECO
    # did not touch (R54: u_pending.g_entry[38].address[29]/SE). The pins that
    # it names go to eco_access.txt and the stage fails; make runs it again,
    # and that attempt routes those pins' nets again too.
    set access_file $::env(RESULTS_DIR)/eco_access.txt
    if {[file exists $access_file]} {
        set list [open $access_file]
        foreach pin [split [string trim [read $list]] \n] {
            set slash [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                puts "ECO: $pin of $access_file is not in this database"
                continue
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
            }
        }
        close $list
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {![string match *DRT-1231* $message] || ![llength $found]} {
            error $message
        }
        set list [open $access_file a]
        foreach {- pin} $found {
            puts $list $pin
        }
        close $list
        error "eco_apply.tcl: detailed routing stopped with DRT-1231 on [expr {[llength $found] / 2}] pins, added to $access_file; run the stage again"
    }
    puts "ECO: $count buffers inserted and routed"
} else {
    puts "ECO: no buffers to insert"
}
