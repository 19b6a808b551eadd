# ============================================================================
# cts.tcl : SRAM clocks, port budgets and repair after CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------

# The tree builder can leave a register on a branch net, between the leaf
# buffers that the net drives. In run R27 one such register sat on a branch
# that spans the partition's height, 29 um from the nearest leaf buffer, at
# 80.5 ps of clock slew (TT) against sign-off's 60 ps. Each such register
# gets a leaf buffer of its own beside it, fed from the branch.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            incr buffers
        } elseif {[string match SDFH* $master]} {
            lappend registers $iterm
        }
    }
    if {!$buffers} {
        continue
    }
    foreach iterm $registers {
        set register [$iterm getInst]
        set leaf_net [odb::dbNet_create $block "clknet_branch_$moved"]
        $leaf_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $leaf_master "clkbuf_branch_$moved"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf_net
        $iterm disconnect
        $iterm connect $leaf_net
        set box [$register getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "Register [$register getName] on branch [$net getName] gets leaf buffer [$buffer getName]"
        incr moved
    }
}
puts "Registers on branch nets given a leaf buffer: $moved"

# ----------------------------------------------------------------------------
# Leaf buffers far from their registers
# ----------------------------------------------------------------------------

# Below a clock gate the tree builder places the few leaf buffers near the
# gate rather than among the gated registers. In run R30 the leaf
# clknet_3_4__leaf_u_snoop.compare_clk had its buffer at (74.8, 62.9) um and
# 13 of its 14 registers 22 to 31 um west of it, within 9 x 2 um of each
# other, at 92.6 ps of clock slew (TT) against sign-off's 60 ps; 64 leaves
# had a register more than 25 um from their buffer. Such a leaf buffer moves
# to the centre of its registers' bounding box, so that the distance is
# carried by the branch net, which has few loads, instead of the leaf net.
# Only leaves below a clock gate move: in run R32, where the ungated tree's
# leaves moved too, its branch nets, which also feed the SRAMs' clock
# buffers, grew to 0.248 ns of slew at those buffers' inputs.
set ungated {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        dict set ungated [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
set leaf_reach [ord::microns_to_dbu 25]
set relocated 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $ungated [$net getName]]} {
        continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* $master] || [string match INV* $master]} {
            lappend sinks $iterm
        } else {
            set leaf 0
        }
    }
    if {!$leaf || $driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set xs {}
    set ys {}
    set reach 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$reach <= $leaf_reach} {
        continue
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$driver getBBox]
    $driver setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
    $driver setPlacementStatus PLACED
    puts [format "Leaf %s: buffer %s moved %.1f um to its registers' centre" [$net getName] \
        [$driver getName] [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]]
    incr relocated
}
puts "Leaf buffers moved to their registers: $relocated"

# ----------------------------------------------------------------------------
# Wide leaf nets
# ----------------------------------------------------------------------------

# The cluster diameter does not hold below the pending entries' and probe
# rows' clock gates, whose few leaves are spread as far as the gated
# registers are. In run R28 one such leaf reached over 27 x 27 um, at
# 70.8 ps of clock slew (TT). A leaf whose registers span more than 20 um
# on either axis is split at its widest gap along that axis, and the far
# part gets a buffer of the same kind, fed from the same net, at its centre.
# Run R31 took every register over 15 um from its leaf buffer onto buffers
# of its own instead (408 of them). That met the clock slew, but the added
# inputs on the branch nets, which also feed the SRAMs' clock buffers, took
# those buffers' inputs to 0.254 ns of slew, so this split stands.
set leaf_span [ord::microns_to_dbu 20]
set split 0
for {set round 0} {$round < 3} {incr round} {
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match SDFH* $master]} {
                lappend sinks $iterm
            } elseif {![string match INV* $master]} {
                set leaf 0
            }
        }
        if {!$leaf || $driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width > $leaf_span || $height > $leaf_span} {
            lappend wide [list $net $driver $sinks [expr {$width >= $height ? 0 : 1}]]
        }
    }
    if {![llength $wide]} {
        break
    }
    foreach item $wide {
        lassign $item net driver sinks axis
        set order {}
        foreach iterm $sinks {
            set position [lindex [$iterm getAvgXY] [expr {$axis + 1}]]
            lappend order [list $position $iterm]
        }
        set order [lsort -integer -index 0 $order]
        set cut 1
        set gap -1
        for {set k 1} {$k < [llength $order]} {incr k} {
            set step [expr {[lindex $order $k 0] - [lindex $order [expr {$k - 1}] 0]}]
            if {$step > $gap} {
                set gap $step
                set cut $k
            }
        }
        set near [lrange $order 0 [expr {$cut - 1}]]
        set far  [lrange $order $cut end]
        set driver_position [lindex [[$driver findITerm Y] getAvgXY] [expr {$axis + 1}]]
        if {abs([lindex $far 0 0] - $driver_position) < abs([lindex $near end 0] - $driver_position)} {
            set far $near
        }
        set leaf_net [odb::dbNet_create $block "clknet_split_$split"]
        $leaf_net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$split"]
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $leaf_net
        set sx 0
        set sy 0
        foreach entry $far {
            set iterm [lindex $entry 1]
            lassign [$iterm getAvgXY] found x y
            incr sx $x
            incr sy $y
            $iterm disconnect
            $iterm connect $leaf_net
        }
        # The new buffer also repeats the branch net towards the far group:
        # in run R30, split buffers at their registers lengthened the branch
        # nets, and a port register on one arrived 52.2 ps after the port
        # registers' mean (SS). It stands up to 10 um, and at most half way,
        # from the far group's centre towards the branch net's driver.
        set cx [expr {$sx / [llength $far]}]
        set cy [expr {$sy / [llength $far]}]
        set feed [[$driver findITerm A] getNet]
        foreach feed_iterm [$feed getITerms] {
            if {[$feed_iterm isOutputSignal]} {
                lassign [$feed_iterm getAvgXY] found fx fy
                set reach [expr {abs($fx - $cx) + abs($fy - $cy)}]
                if {$reach > 0} {
                    set shift [expr {min($reach / 2.0, [ord::microns_to_dbu 10]) / $reach}]
                    set cx [expr {round($cx + ($fx - $cx) * $shift)}]
                    set cy [expr {round($cy + ($fy - $cy) * $shift)}]
                }
            }
        }
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        puts "Leaf [$net getName] split, [llength $far] of [llength $sinks] registers to [$buffer getName]"
        incr split
    }
}
puts "Wide leaf nets split: $split"

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the ungated tree: driven by a tree buffer, with registers
# among their loads. Gated branches start at an ICG and are not entered.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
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
            if {$registers && [$iterm isOutputSignal]} {
                lappend leaves [list $net [$iterm getInst]]
            }
        }
    }
    set nets $next
}
if {![llength $leaves]} {
    error "cts.tcl: the clock tree has no buffered leaf with registers"
}

# A leaf nearest to an SRAM may lie 60 um away and serve several SRAMs,
# which clocked them up to 150 ps after their registers. Each SRAM gets a
# buffer of its own beside its clock pins instead, fed from the net that
# feeds the nearest leaf buffer, so it sits one buffer below the same level.
# Six of them share one branch net over 73 x 80 um, and their inputs reach
# 0.2475 ns of slew at SS (R34). Run R35 gave three or more SRAMs on one
# feed net a branch buffer of their own; its detailed route ended with one
# violation and its routed-database stage stopped on a flop pin with no
# access point (DRT-1231), so R34's tree stands.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macros {}
foreach pin $::bank_sram_clocks {
    lassign $pin name terminal
    dict lappend macros $name $terminal
}
set count 0
dict for {name terminals} $macros {
    set inst [$block findInst $name]
    set box  [[$inst findITerm [lindex $terminals 0]] getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net buffer
        set leaf_box [$buffer getBBox]
        set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) \
                            + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]

    # Placed just outside the SRAM's pin edge, for detailed placement to legalize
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
    foreach terminal $terminals {
        [$inst findITerm $terminal] connect $clock_net
    }
    puts [format "SRAM clock %s on %s, fed from %s %.1f um away" $name [$clock_net getName] \
        [$feed getName] [ord::dbu_to_microns $best_distance]]
    incr count
}
global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again. The flow keeps the test controls free
# for repair, as in the floorplan stage.
set ::clock_tree_built 1
source $::env(BANK_SDC)
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The chain inputs are repaired for hold against an arrival 40 ps earlier
# than the SDC's. Their first flops sit behind gated branches that the
# estimate puts early: in run R18 global route left scan_in[12] at +10.6 ps
# and sign-off read -12.6 to -13.7 ps at every corner. This stays in the
# flow's copy of the constraints; sign-off reads the SDC itself.
set_input_delay {*}$outside -min -40 [get_ports scan_in*]

estimate_parasitics -placement
foreach corner {slow fast} {
    puts "Before repair, $corner: setup [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
    puts "After repair, $corner: setup [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}
report_tns
report_clock_skew
