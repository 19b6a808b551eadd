# ==============================================================================
# sram_clocks.tcl : buffer SRAM clock pins off the tree before CTS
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
