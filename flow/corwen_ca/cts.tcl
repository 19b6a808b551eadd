# ==============================================================================
# cts.tcl : SRAM clocks, port budgets and repair after CTS
# ==============================================================================

set block [ord::get_db_block]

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
# only now, so the SDC is read again (constraints.tcl).
source [file join [file dirname [info script]] constraints.tcl]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers held to the mean arrival
# ------------------------------------------------------------------------------

# port_registers and clock_arrival (clock_procs.tcl)
source [file join [file dirname [info script]] clock_procs.tcl]

# Mean arrival over the registers of clk, which the tree reaches through a
# domain clock gate
proc clk_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
        set arrival [clock_arrival $inst]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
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
    set mean_arrival [clk_mean_arrival]
    set delayed {}
    dict for {leaf registers} $port_leaves {
        set sum 0.0
        set count 0
        foreach inst $registers {
            set arrival [clock_arrival $inst]
            if {$arrival eq ""} continue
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
set mean_arrival [clk_mean_arrival]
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
        set arrival [clock_arrival $register]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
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
