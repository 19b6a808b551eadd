# ==============================================================================
# cts.tcl : SRAM clocks, port budgets and repair after CTS
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tree buffers to their loads
# ------------------------------------------------------------------------------

# The tree builder puts a buffer at its branch point, and one that falls on
# a buffer SRAM stands at the SRAM's halo instead: on R41's tree 54 buffers
# stood over 25 um from the centre of their loads, most of them in the
# columns beside the two SRAMs (x = 117.5 and 154.7 um). The leaf buffer of
# u_issue_arb.req_q[3] drove twelve registers 90 um away, and their clock
# pins saw 130 ps of slew at TT at sign-off, against a limit of 60 ps. Each
# tree buffer, leaves first, moves to the centre of its loads when it stands
# more than 20 um from it, off any macro and its halo; the first buffer
# below a clock gate or the clk port stays where it is. The balance below
# then works on the moved tree.
proc clock_tree_buffers {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        lappend buffers $inst
    }
    return $buffers
}

proc clock_buffer_height {inst heights} {
    upvar $heights memo
    set name [$inst getName]
    if {[info exists memo($name)]} { return $memo($name) }
    set height 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![string match BUF* [[$load getMaster] getName]]} continue
        set output [$load findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set height [expr {max($height, 1 + [clock_buffer_height $load memo])}]
    }
    set memo($name) $height
    return $height
}

proc recentre_clock_buffers {limit_um halo_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set halo  [ord::microns_to_dbu $halo_um]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set core [$block getCoreArea]
    array set heights {}
    set ordered {}
    foreach inst [clock_tree_buffers] {
        lappend ordered [list [clock_buffer_height $inst heights] [$inst getName] $inst]
    }
    set moved 0
    foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {
        set inst [lindex $entry 2]
        # A gate's or the port's first buffer stays beside it, so that no
        # clock gate drives a long wire.
        set feeder ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set feeder [$iterm getInst] }
        }
        if {$feeder eq "" || ![string match BUF* [[$feeder getMaster] getName]]} continue
        set sx 0.0
        set sy 0.0
        set count 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {!$count} continue
        set box [$inst getBBox]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set cx [expr {$sx / $count}]
        set cy [expr {$sy / $count}]
        set distance [expr {abs($cx - ([$box xMin] + $width / 2.0)) + abs($cy - ([$box yMin] + $height / 2.0))}]
        if {$distance <= $limit} continue
        set x [expr {int($cx - $width / 2.0)}]
        set y [expr {int($cy - $height / 2.0)}]
        # Off a macro and its halo, to the nearest side
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
            set sides [list [list [expr {$x + $width - $x0}] [expr {$x0 - $width}] $y] \
                            [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y + $height - $y0}] $x [expr {$y0 - $height}]] \
                            [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $sides] 0] shift x y
        }
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

set recentred [recentre_clock_buffers 20.0 2.0]
puts "Clock tree buffers moved to the centre of their loads: $recentred"
if {$recentred} {
    detailed_placement
    check_placement
}

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

# Leaf buffers below the SRAMs' own clock net: tree buffers that drive
# registers. Functional clock gates are not entered.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [[$iterm getInst] findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } elseif {[string match SDFH* $master]} {
                    incr registers
                }
            }
            foreach iterm [$net getITerms] {
                if {$registers && [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
        set nets $next
    }
    return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, one buffer below the same level.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach pin $::top_sram_clocks {
    lassign $pin name net_name
    set inst   [$block findInst $name]
    set leaves [register_leaves [$block findNet $net_name]]
    if {![llength $leaves]} {
        error "cts.tcl: the tree of $net_name has no buffered leaf with registers"
    }
    set box [[$inst findITerm clk] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach buffer $leaves {
        set leaf_box [$buffer getBBox]
        set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) \
                            + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]

    # Just outside the SRAM's pin edge, for detailed placement to legalize
    set macro_box [$inst getBBox]
    set step [ord::microns_to_dbu 1.5]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set bx [expr {[$macro_box xMin] - 2 * $step}]
    } else {
        set bx [expr {[$macro_box xMax] + $step}]
    }
    set clock_net [odb::dbNet_create $block "clknet_sram_$count"]
    $clock_net setSigType CLOCK
    set sram_buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$count"]
    [$sram_buffer findITerm A] connect $feed
    [$sram_buffer findITerm Y] connect $clock_net
    $sram_buffer setLocation $bx $y
    $sram_buffer setPlacementStatus PLACED
    [$inst findITerm clk] connect $clock_net
    puts [format "SRAM clock %s on %s, fed from %s %.1f um away" $name [$clock_net getName] \
        [$feed getName] [ord::dbu_to_microns $best_distance]]
    incr count
}
global_connect

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again (constraints.tcl), without the scan
# ports' sign-off windows, which global route's repair takes on.
set ::flow_at_tree 1
source [file join [file dirname [info script]] constraints.tcl]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers held to the mean arrival
# ------------------------------------------------------------------------------

# port_registers and clock_arrival (clock_procs.tcl)
source [file join [file dirname [info script]] clock_procs.tcl]

# Arrivals as sign-off takes them (signoff_arrivals, clock_procs.tcl): each
# register midway between its early and late arrival, against the mean of
# every register of clk, at the slow corner. Up to R40 the balance took the
# late arrival and the mean of the gated registers alone; on R39's tree that
# left the port registers of u_l2_path.u_cg_din, u_cg_out,
# u_fwd_buffer.u_cg_in and the u_req_fanout slots 20 to 41 ps late on
# average by sign-off's measure already on the placement estimate, with 161
# delay buffers, and routing took them to 89 ps (R40).
proc clk_arrivals {} {
    return [signoff_arrivals clk]
}

# Chain of delay buffers ahead of a clock pin
proc delay_clock_pin {clock_pin count tag} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set gate   [$clock_pin getInst]
    set box    [$gate getBBox]
    set feed   [$clock_pin getNet]
    $clock_pin disconnect
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $master "clkbuf_${tag}_$step"]
        set net    [odb::dbNet_create $block "clknet_${tag}_$step"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set feed $net
    }
    $clock_pin connect $feed
}

# Clock gates whose port registers arrive late on average move their clock
# pin one buffer up the tree. The tree builder had put delay buffers
# (delaynet_*) above some gates: on R39's tree (and again on this script's
# first run with sign-off's measure) the port registers below
# u_l2_path.u_cg_out, u_cg_din and the u_req_fanout slot and request gates
# arrived 30 to 48 ps after the mean on the placement estimate, with no
# balance buffer on them, and routing took the latest to 89 ps (R40). A
# move that overshoots to more than 20 ps early is taken back. Only buffers
# are skipped, so no gate leaves the domain gate above it.
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set ::top_port_registers [port_registers]
set gate_registers [dict create]
foreach name $::top_port_registers {
    set inst [$block findInst $name]
    set gate [clock_gate_of $inst]
    if {$gate eq "port"} continue
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL" || ![string match ICG* [[$gate_inst getMaster] getName]]} continue
    # Gates below the domain gate only: u_cg_top.u_icg holds most of the
    # registers that make the mean, and moving it moves the mean with it
    # (a first run took it up to the clk port: the mean fell 100 ps, its port
    # registers stayed 27 ps late, and setup after repair fell to -99 ps).
    if {[clock_gate_of $gate_inst] eq "port"} continue
    dict lappend gate_registers $gate $name
}
proc gate_offset {arrivals names} {
    set sum 0.0
    set count 0
    foreach name $names {
        if {![dict exists $arrivals pins $name slow]} continue
        set sum [expr {$sum + [dict get $arrivals pins $name slow]}]
        incr count
    }
    if {!$count} { return "" }
    return [expr {$sum / $count - [dict get $arrivals mean slow]}]
}
set advanced 0
for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals [clk_arrivals]
    set moves {}
    dict for {gate names} $gate_registers {
        if {[llength $names] < 10} continue
        set offset [gate_offset $arrivals $names]
        if {$offset eq "" || $offset <= 15.0} continue
        set gate_inst [$block findInst $gate]
        set clock [$gate_inst findITerm CLK]
        set net [$clock getNet]
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts [format "Clock gate %s: port registers %+.1f ps from the mean, no buffer above it to skip" $gate $offset]
            continue
        }
        set upper [[$driver findITerm A] getNet]
        $clock disconnect
        $clock connect $upper
        lappend moves [list $gate $net $upper $offset $driver]
    }
    if {![llength $moves]} break
    estimate_parasitics -placement
    set arrivals [clk_arrivals]
    foreach move $moves {
        lassign $move gate net upper offset driver
        set after [gate_offset $arrivals [dict get $gate_registers $gate]]
        set clock [[$block findInst $gate] findITerm CLK]
        if {$after < -20.0} {
            $clock disconnect
            $clock connect $net
            puts [format "Clock gate %s: port registers %+.1f ps from the mean, %+.1f ps one buffer up; left where it was" \
                $gate $offset $after]
            continue
        }
        puts [format "Clock gate %s: port registers %+.1f ps from the mean, %+.1f ps with its clock pin moved from %s to %s" \
            $gate $offset $after [$net getName] [$upper getName]]
        incr advanced
    }
    # A buffer left with no load goes.
    set emptied {}
    foreach move $moves {
        set name [[lindex $move 1] getName]
        if {$name ni $emptied} { lappend emptied $name }
    }
    foreach name $emptied {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set driver [clock_net_driver $net]
        if {$driver ne ""} { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
}
puts "Clock gates moved up the tree: $advanced"

# The tree builder balances the gated branches coarsely. In R33 the
# net_dout registers below u_l2_path.u_cg_net_out were clocked 95 ps before
# the mean at sign-off, and 215 of them missed the port skew limit. Each
# leaf driver whose port registers arrive on average more than 20 ps early
# gets one more delay buffer at its clock input in each pass. A buffer adds
# 30 to 40 ps there, so R37's first build, which set the count from 25 ps
# a buffer in one pass, left the net_dout registers up to 130 ps late.
set ::top_port_registers [port_registers]
set port_leaves [dict create]
foreach name $::top_port_registers {
    set inst [$block findInst $name]
    set net  [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend port_leaves [[$iterm getInst] getName] $inst }
    }
}
set balanced 0
for {set pass 0} {$pass < 8} {incr pass} {
    set arrivals [clk_arrivals]
    set mean_arrival [dict get $arrivals mean slow]
    set delayed {}
    dict for {leaf registers} $port_leaves {
        set sum 0.0
        set count 0
        foreach inst $registers {
            if {![dict exists $arrivals pins [$inst getName] slow]} continue
            set arrival [dict get $arrivals pins [$inst getName] slow]
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {!$count} continue
        set early [expr {$mean_arrival - $sum / $count}]
        if {$early <= 20} continue
        set driver [$block findInst $leaf]
        set clock_pin [$driver findITerm A]
        if {$clock_pin eq "NULL"} { set clock_pin [$driver findITerm CLK] }
        if {$clock_pin eq "NULL"} continue
        delay_clock_pin $clock_pin 1 "port_${pass}_$balanced"
        lappend delayed [format "%s %.0f ps early" $leaf $early]
        incr balanced
    }
    puts [format "Port register balance, pass %d: mean arrival of clk %.1f ps, %d leaf drivers delayed" \
        $pass $mean_arrival [llength $delayed]]
    foreach line $delayed { puts "  $line" }
    if {![llength $delayed]} break
    global_connect
    estimate_parasitics -placement
}
puts "Port registers: [llength $::top_port_registers] on [dict size $port_leaves] leaf drivers, $balanced delay buffers"
if {$balanced} {
    source [file join [file dirname [info script]] constraints.tcl]
    estimate_parasitics -placement
}

foreach corner {slow fast} {
    puts "Before repair, $corner: setup [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}
report_clock_skew

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Scan links between flops of different gated branches need hold buffers,
# about one a link, which is more than the default share of 20% of the
# instances (RSZ-0060 at 8,985 buffers).
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock gates enabled from input ports
# ------------------------------------------------------------------------------

# A gate with a few hundred registers below it is clocked up to 300 ps
# before them, which the enable from an input port (350 ps outside, 127 ps
# of gating setup) cannot afford. After the first repair, the clock pin of
# such a gate with less than 30 ps of slack is delayed by buffers of about
# 25 ps each at the slow corner, to 45 ps, which covers the flow mode's
# difference from sign-off's.
# Its registers move later with it, which their own paths, register to
# register, can spare.
set skew_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set arrivals [clk_arrivals]
set mean_arrival [dict get $arrivals mean slow]
set delayed 0
foreach pin [get_pins -hierarchical */ENA] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 30} continue
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {![get_property [get_property $path startpoint] is_port]} continue

    set gate  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$gate findITerm CLK]
    set feed  [$clock getNet]
    set count [expr {int(ceil((45.0 - $slack) / 25.0))}]

    # The delay may not take the gate's port registers more than 30 ps past
    # the mean arrival: in R33 two such buffers left 232 input registers of
    # u_fwd_buffer.u_cg_in 55 ps late at sign-off.
    set latest ""
    foreach name $::top_port_registers {
        set register [$block findInst $name]
        set net [[$register findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || $driver eq $gate} break
            if {![string match BUF* [[$driver getMaster] getName]]} { set driver ""; break }
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne $gate} continue
        if {![dict exists $arrivals pins $name slow]} continue
        set arrival [dict get $arrivals pins $name slow]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$latest ne ""} {
        set count [expr {min($count, max(0, int(($mean_arrival + 30.0 - $latest) / 25.0)))}]
    }
    if {!$count} {
        puts [format "Clock gate %s: enable slack %.1f ps, no delay (port registers at %.1f ps)" \
            [$gate getName] $slack $latest]
        continue
    }
    set box   [$gate getBBox]
    $clock disconnect
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $skew_buffer "clkbuf_skew_${delayed}_$step"]
        set net    [odb::dbNet_create $block "clknet_skew_${delayed}_$step"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set feed $net
    }
    $clock connect $feed
    puts [format "Clock gate %s: enable slack %.1f ps, %d delay buffers on its clock" \
        [$gate getName] $slack $count]
    incr delayed
}
if {$delayed} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    repair_timing_helper -max_buffer_percent 40
    detailed_placement
}

check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
    puts "After repair, $corner: setup [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}
report_tns
report_clock_skew
