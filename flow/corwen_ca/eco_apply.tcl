# ============================================================================
# eco_apply.tcl : one round of the ECO on the routed top
# ============================================================================

# Sourced by eco.tcl once for each round, after that round's analysis
# (eco_analysis.tcl) has written its lists, eco_rN_*.txt, to the results
# folder. Round N's new cells and nets carry rN in their names.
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
set clone_swaps {}
foreach line [eco_read_list eco_r${::eco_round}_swaps.txt] {
    lassign $line name old new
    # A copy of a clock leaf driver is made below; its swap waits for it.
    if {[string match eco_*clkclone_* $name]} {
        lappend clone_swaps $line
        continue
    }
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

set resizes [eco_read_list eco_r${::eco_round}_resizes.txt]
set buffers [eco_read_list eco_r${::eco_round}_buffers.txt]
set rehooks [eco_read_list eco_r${::eco_round}_rehooks.txt]
set clones  [eco_read_list eco_r${::eco_round}_clones.txt]
set ties    [eco_read_list eco_r${::eco_round}_ties.txt]
if {![llength $resizes] && ![llength $buffers] && ![llength $rehooks] && ![llength $clones] && ![llength $ties]} {
    puts "ECO round $::eco_round: no cell to resize, no buffer to insert and no clock pin to move"
    return
}

source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] grt_layers.tcl]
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

# Tie cells to their single load, for legalization to place beside it
foreach line $ties {
    lassign $line name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match TIE* [[$inst getMaster] getName]]} {
        error "eco.tcl: $name is not a tie cell in the routed database"
    }
    # Unlocked first: every placed cell was locked above.
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
puts "ECO: [llength $ties] tie cells moved to their loads"

# Copies of clock leaf drivers beside late port registers, fed from a net
# higher in the same gate's tree
foreach line $clones {
    lassign $line name master_name upper x y net_name leaf registers
    set master [[ord::get_db] findMaster $master_name]
    set upper_net [$block findNet $upper]
    set leaf_net [$block findNet $leaf]
    if {$master eq "NULL" || $upper_net eq "NULL" || $leaf_net eq "NULL"} {
        error "eco.tcl: clone $name: no master $master_name, net $upper or net $leaf"
    }
    set clone [odb::dbInst_create $block $master $name]
    set clone_net [odb::dbNet_create $block $net_name]
    if {$clone eq "NULL" || $clone_net eq "NULL"} {
        error "eco.tcl: clone $name or its net $net_name could not be made"
    }
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $upper_net
    [$clone findITerm Y] connect $clone_net
    $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $clone setPlacementStatus PLACED
    foreach register $registers {
        set inst [$block findInst $register]
        if {$inst eq "NULL"} {
            error "eco.tcl: clone $name: no register $register"
        }
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $leaf} {
            error "eco.tcl: clone $name: $register/CLK is not on $leaf"
        }
        $iterm disconnect
        $iterm connect $clone_net
    }
    dict set touched $upper 1
    dict set touched $leaf 1
    dict set touched $net_name 1
}
foreach line $clone_swaps {
    lassign $line name old new
    replace_cell [get_cells $name] $new
}
puts "ECO: [llength $clones] clock leaf driver copies, [llength $clone_swaps] of them swapped"
global_connect

set count 0
set inserted 0
set port_repeaters 0
foreach line $buffers {
    lassign $line kind net cell x y chain pins
    # A repeater ahead of an output port: the port keeps its net, and the
    # driver moves to the repeater's input net (insert_buffer takes no port
    # as its load).
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $pins 0]]
        set master [[ord::get_db] findMaster $cell]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || $master eq "NULL"} {
            error "eco.tcl: no port [lindex $pins 0] on a net, or no master $cell"
        }
        set port_net [$bterm getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco.tcl: port [lindex $pins 0] has no cell driver"
        }
        set inst [odb::dbInst_create $block $master eco_r${::eco_round}_port_${count}]
        set new_net [odb::dbNet_create $block eco_r${::eco_round}_port_net_${count}]
        $driver disconnect
        $driver connect $new_net
        [$inst findITerm A] connect $new_net
        [$inst findITerm Y] connect $port_net
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        dict set touched [$port_net getName] 1
        dict set touched [$new_net getName] 1
        incr port_repeaters
        incr inserted
        incr count
        continue
    }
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
            -location [list $x $y] -buffer_name eco_r${::eco_round}_${kind}_${count}_$link \
            -net_name eco_r${::eco_round}_${kind}_net_${count}_$link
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
if {$port_repeaters} {
    global_connect
}
puts "ECO: $count insertions, $inserted buffers ($port_repeaters ahead of output ports)"

# A cell whose pin lies beside a power strap's via stack where the detailed
# route left a marker between that pin's net and the strap moves along its
# row, to the nearest free sites at least 0.3 um from the marker; routed
# again in the same place, the net meets the same via. R55's route left one
# M3 spacing marker between VDD and net18147 at hold19349/A, under the M5
# VDD strap at x = 153.8 um, and three ECO attempts that routed the net again
# from the start ended with the same marker.
proc eco_move_from_marker {inst marker} {
    lassign $marker mx0 my0 mx1 my1
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [expr {[$box xMax] - $x0}]
    set height [expr {[$box yMax] - $y0}]
    set clearance [ord::microns_to_dbu 0.3]
    set reach [ord::microns_to_dbu 20]
    # Cells within 20 um, this one left out (the fill is out already)
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 - $reach || [$obox xMin] > $x0 + $width + $reach} continue
        if {[$obox yMax] < $y0 - 3 * $height || [$obox yMin] > $y0 + 4 * $height} continue
        lappend taken [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
    # Its own row and the two rows above and below it; the nearest free
    # sites win
    set best ""
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set y [$rbox yMin]
        if {abs($y - $y0) > 2 * $height || [$rbox yMax] - $y != $height} continue
        if {[$rbox xMax] < $x0 - $reach || [$rbox xMin] > $x0 + $reach} continue
        set site [[$row getSite] getWidth]
        set origin [$rbox xMin]
        set start [expr {$origin + (($x0 - $origin) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            set cost [expr {$step * $site + abs($y - $y0)}]
            if {$best ne "" && $cost >= [lindex $best 0]} break
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x + $width > $mx0 - $clearance && $x < $mx1 + $clearance
                    && $y + $height > $my0 - $clearance && $y < $my1 + $clearance} continue
                if {$x < $origin || $x + $width > [$rbox xMax]} continue
                set free 1
                foreach span $taken {
                    lassign $span tx0 ty0 tx1 ty1
                    if {$x < $tx1 && $x + $width > $tx0 && $y < $ty1 && $y + $height > $ty0} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $cost $x $y [$row getOrient]]
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco.tcl: no free sites within 20 um for [$inst getName] away from the marker at $marker"
    }
    lassign $best cost x y orient
    # Unlocked first: every placed cell was locked above.
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    puts "ECO: [$inst getName] moved from ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um, away from a marker on a power net"
}

set route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {$::eco_round == 1 && [file exists $route_drc]} {
    set report [open $route_drc]
    set text [read $report]
    close $report
    set moved 0
    foreach {- sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set power 0
        set signals {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
            }
            if {$net eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND}} {
                set power 1
            } else {
                lappend signals $net
            }
        }
        if {!$power} continue
        set marker {}
        foreach v [list $x0 $y0 $x1 $y1] {
            lappend marker [ord::microns_to_dbu $v]
        }
        lassign $marker mx0 my0 mx1 my1
        set near [ord::microns_to_dbu 0.3]
        foreach net $signals {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {[$box xMax] < $mx0 - $near || [$box xMin] > $mx1 + $near
                    || [$box yMax] < $my0 - $near || [$box yMin] > $my1 + $near} continue
                if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} continue
                eco_move_from_marker $inst $marker
                foreach it [$inst getITerms] {
                    set n [$it getNet]
                    if {$n ne "NULL" && [$n getSigType] ni {POWER GROUND}} {
                        dict set touched [$n getName] 1
                    }
                }
                incr moved
            }
        }
    }
    puts "ECO: $moved cells moved away from the detailed route's markers on power nets"
}

detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# The detailed route's own last markers: their signal nets are routed
# again as well. R47's route ended after its 30 passes with 16 M7 spacing
# markers between l2_din[152] and a VSS strap over u_bank0.
# Round 1 only: a later round reads a database that round 1 routed again.
set route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {$::eco_round == 1 && [file exists $route_drc]} {
    set report [open $route_drc]
    set marked 0
    foreach line [split [read $report] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            # The report may escape a bus bit's brackets where the database
            # does not, or the other way round.
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
            }
            if {$net eq "NULL"} {
                set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
            }
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] 1
                incr marked
            }
        }
    }
    close $report
    puts "ECO: $marked nets with markers of the detailed route to route again"
}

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
# The detailed route can stop with DRT-1231 (a pin without access point) on
# a net that the ECO did not touch: R50's round 2 and R51's round 1 stopped
# so on u_fwd_buffer.in_valid_q/D in the route's second pass. The pins that
# it names are added to eco_rN_access.txt and the stage stops; make runs the
# stage again, and that attempt takes those pins' nets' wires out as well
# before it routes. A route run again in the same session after the stop
# (R51's first try) began from 3,636 markers where the first had 3,296 and
# ended its 30 passes with 346, on nets that no round had touched, such as
# the tree's delay buffers delaybuf_76_clk to delaybuf_80_clk.
set access_file $::env(RESULTS_DIR)/eco_r${::eco_round}_access.txt
if {[file exists $access_file]} {
    set list [open $access_file]
    set pins [split [string trim [read $list]] \n]
    close $list
    set nets 0
    foreach pin $pins {
        if {$pin eq ""} continue
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            puts "ECO: $pin of $access_file is not in this database"
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr nets
        }
    }
    puts "ECO: $nets nets of the pins that an earlier attempt's route could not reach ($access_file) lose their wires"
}
utl::teeStringBegin
set failed [catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $drc -verbose 1} message]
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
    error "eco.tcl: detailed routing stopped with DRT-1231 on [expr {[llength $found] / 2}] pins, added to $access_file; run the stage again"
}

# The router writes its last markers; a route that leaves any is a failed
# run. A report that is missing fails too.
if {![file exists $drc]} {
    error "eco.tcl: detailed routing wrote no $drc"
}
set report [open $drc]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers} {
    # A signal net of a marker goes to the access list by one of its pins,
    # so that make's next attempt routes it again from the start, as it does
    # a net that DRT-1231 names. R55's round 1 left one M3 spacing marker
    # between VDD and net18147 after its third attempt.
    set named 0
    set listed {}
    if {[file exists $access_file]} {
        set list [open $access_file]
        set listed [split [string trim [read $list]] \n]
        close $list
    }
    set list [open $access_file a]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin in $listed} continue
        puts $list $pin
        lappend listed $pin
        incr named
    }
    close $list
    error "eco.tcl: detailed routing after the ECO left $markers violations ($drc); $named of their nets added to $access_file"
}
puts "ECO: routed again with no violation"
