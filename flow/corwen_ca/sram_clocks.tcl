# ==============================================================================
# sram_clocks.tcl : SRAM clock pins and partition clock gates before CTS
# ==============================================================================

# As in the partition, the tree builder would give the SRAMs a macro tree of
# their own, ahead of their registers. Their clock pins leave the net here
# and cts.tcl hangs them on the register tree that feeds them.
set block [ord::get_db_block]

set ::top_sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        error "sram_clocks.tcl: [$inst getName] has no clock"
    }
    lappend ::top_sram_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::top_sram_clocks]"
if {[llength $::top_sram_clocks] != 2} {
    error "sram_clocks.tcl: found [llength $::top_sram_clocks] buffer SRAMs, expected 2"
}

# ------------------------------------------------------------------------------
# Partition clock gates at their clk pins
# ------------------------------------------------------------------------------

# The global placer put all four partition gates near the clock generator,
# two of them 135 um from their partitions' clk pins, so an ICGx1 drove that
# wire alone (680 ps of slew at SS, run R21). Each gate moves beside its pin,
# outside the partition, and the tree reaches it there.
set gate_step [ord::microns_to_dbu 1.0]
foreach bank {0 1 2 3} {
    set gate      [$block findInst u_cg_bank$bank.u_icg]
    set partition [$block findInst u_bank$bank]
    if {$gate eq "NULL" || $partition eq "NULL"} {
        error "sram_clocks.tcl: no clock gate or partition for bank $bank"
    }
    set pin_box   [[$partition findITerm clk] getBBox]
    set outline   [$partition getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$outline yMax] - [$pin_box yMax] < [$pin_box yMin] - [$outline yMin]} {
        set y [expr {[$outline yMax] + $gate_step}]
    } else {
        set y [expr {[$outline yMin] - $gate_step - [[$gate getMaster] getHeight]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "Clock gate of u_bank%d placed at (%.2f, %.2f) um" $bank \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    # The tie cell of the gate's test enable goes with it. Left beside the
    # clock generator, u_cg_bank3's tie drove 130 um of wire to the SE pin
    # at 0.305 ns of slew at SS (R41), which only the ECO then mended.
    set tie_net [[$gate findITerm SE] getNet]
    set tie ""
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 2} {
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        }
    }
    if {$tie eq ""} {
        error "sram_clocks.tcl: the SE pin of u_cg_bank$bank.u_icg has no tie cell of its own"
    }
    $tie setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    puts "Tie [$tie getName] of u_cg_bank$bank.u_icg/SE moved beside the gate"
}
detailed_placement
check_placement
