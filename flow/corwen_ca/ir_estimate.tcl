# ==============================================================================
# ir_estimate.tcl : early static IR drop of the top level grid
# ==============================================================================

# The grid is built by the flow's own floorplan scripts on a netlist that
# holds only the partitions and the buffer SRAMs. Currents are set per
# instance from the power budget below, not from a workload, so every figure
# this script prints is an estimate.

# ==============================================================================
# Budget (snoop storm at 1.0 times)
# ==============================================================================

# Supply and the top's share of the static drop
set supply    0.7
set limit_pct 2.0

# About 100 mW in all. The SRAMs draw the specification's figures; the rest
# is logic, shared by synthesized cell count (top 35,455, partition 24,145),
# with the three idle banks at half activity since every request of the
# storm goes to bank 0.
set storm_mw 100.0
set sram_mw  {fakeram7_256x34 1.5 fakeregfile_64x64 1.2 fakeram7_64x256 3.0}
set bank_srams {fakeram7_256x34 8 fakeregfile_64x64 1}
set logic_cells {
    top     35455 1.0
    u_bank0 24145 1.0
    u_bank1 24145 0.5
    u_bank2 24145 0.5
    u_bank3 24145 0.5
}

# Bumps: VDD and VSS alternate on a 50 um checkerboard, each fed over its pad
set bump_pitch 50.0
set pad_size   16.0

set out $::env(REPORTS_DIR)
file mkdir $out $::env(OBJECTS_DIR)

# ==============================================================================
# Grid
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

set netlist $::env(OBJECTS_DIR)/ir_estimate.v
set file [open $netlist w]
puts $file "module corwen_ca ();"
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    puts $file "  corwen_bank $bank ();"
}
foreach ram {u_ram_a u_ram_b} {
    puts $file "  fakeram7_64x256 \\u_fwd_buffer.$ram.u_macro  ();"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design corwen_ca

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)

# ==============================================================================
# Currents
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set weights 0.0
foreach {name cells activity} $logic_cells {
    set weights [expr {$weights + $cells * $activity}]
}
set bank_sram_mw 0.0
foreach {macro count} $bank_srams {
    set bank_sram_mw [expr {$bank_sram_mw + $count * [dict get $sram_mw $macro]}]
}
set all_sram_mw [expr {4 * $bank_sram_mw + 2 * [dict get $sram_mw fakeram7_64x256]}]
set logic_mw    [expr {$storm_mw - $all_sram_mw}]

set budget {}
set logic_share {}
foreach {name cells activity} $logic_cells {
    set share [expr {$logic_mw * $cells * $activity / $weights}]
    dict set logic_share $name $share
    if {$name ne "top"} {
        set share [expr {$share + $bank_sram_mw}]
    }
    dict set budget $name $share
}

# Each partition draws through its M6 supply straps. A partition instance
# would tie all its straps to one ideal node, so its supply pins are taken
# off the grid and each strap is laid again as a row of sink cells, which
# carry the partition's current where it is drawn: the SRAM power on the
# half away from the spine, where the tag SRAMs stand, and the logic power
# on the half at the pin edge.
set pieces 16
set sinks {}

# Only straps that an M8 strap of the top lies on are kept; the partition's
# own grid carries the current of the others to them.
set straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} continue
            dict lappend straps $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
proc under_strap {straps net x0 y0 x1 y1} {
    foreach strap [dict get $straps $net] {
        lassign $strap left bottom right top
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
            return 1
        }
    }
    return 0
}

set die    [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corwen_bank"} continue
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set flip   [expr {[$inst getOrient] in {MX R180}}]
    foreach pin {VDD VSS} {
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M6"} continue
                set low  [expr {$flip ? [$master getHeight] - [$shape yMax] : [$shape yMin]}]
                set high [expr {$flip ? [$master getHeight] - [$shape yMin] : [$shape yMax]}]
                if {![under_strap $straps $pin [expr {[$box xMin] + [$shape xMin]}] [expr {[$box yMin] + $low}] \
                          [expr {[$box xMin] + [$shape xMax]}] [expr {[$box yMin] + $high}]]} continue
                lappend sinks [list [$inst getName] $pin \
                    [expr {[$box xMin] + [$shape xMin]}] [expr {[$box yMin] + $low}] \
                    [expr {[$box xMin] + [$shape xMax]}] [expr {[$box yMin] + $high}] \
                    [expr {abs([$box yMin] + $low - $middle) > abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]]
            }
        }
    }
}
if {![llength $sinks]} {
    error "ir_estimate.tcl: the partitions have no M6 supply straps"
}

set lef $::env(OBJECTS_DIR)/ir_sinks.lef
set file [open $lef w]
puts $file "VERSION 5.8 ;"
set masters {}
foreach sink $sinks {
    lassign $sink name pin x0 y0 x1 y1
    set length [expr {($x1 - $x0) / $pieces}]
    set key "$pin [expr {$y1 - $y0}] $length"
    if {[dict exists $masters $key]} continue
    set cell ir_sink_[dict size $masters]
    dict set masters $key $cell
    set size [format "%.3f BY %.3f" [expr {$length / $dbu}] [expr {($y1 - $y0) / double($dbu)}]]
    puts $file "MACRO $cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
    puts $file "  PIN $pin\n    DIRECTION INOUT ;\n    USE [expr {$pin eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $file "    PORT\n      LAYER M6 ;\n        RECT 0 0 [string map {" BY " " "} $size] ;\n    END\n  END $pin"
    puts $file "END $cell"
}
puts $file "END LIBRARY"
close $file
read_lef $lef

set weight {}
foreach sink $sinks {
    lassign $sink name pin x0 y0 x1 y1 far
    dict incr weight "$name $pin $far" $pieces
}
set index 0
foreach sink $sinks {
    lassign $sink name pin x0 y0 x1 y1 far
    set length [expr {($x1 - $x0) / $pieces}]
    set master [[ord::get_db] findMaster [dict get $masters "$pin [expr {$y1 - $y0}] $length"]]
    set share  [expr {$far ? $bank_sram_mw : [dict get $logic_share $name]}]
    set count  [dict get $weight "$name $pin $far"]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set cell [odb::dbInst_create $block $master ir_sink_[incr index]]
        $cell setOrigin [expr {int($x0 + $piece * $length)}] $y0
        $cell setPlacementStatus FIRM
        set_pdnsim_inst_power -inst [$cell getName] -power [expr {$share * 1e-3 / $count}]
    }
}
global_connect
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corwen_bank"} {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
                $term disconnect
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw fakeram7_64x256] * 1e-3}]
    }
}

# The spine's logic is spread evenly over the tap cells, which stand every
# 25 um along every row of the spine.
set taps [lmap inst [$block getInsts] {
    if {![string match TAP_* [$inst getName]]} continue
    set inst
}]
if {![llength $taps]} {
    error "ir_estimate.tcl: no tap cells in the spine"
}
set tap_w [expr {[dict get $budget top] * 1e-3 / [llength $taps]}]
foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power $tap_w
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ==============================================================================
# Bumps
# ==============================================================================

set die     [$block getDieArea]
set width   [expr {[$die dx] / double($dbu)}]
set height  [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($width - $pad_size) / $bump_pitch) + 1}]
set rows    [expr {int(($height - $pad_size) / $bump_pitch) + 1}]
set left    [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set bottom  [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

foreach net {VDD VSS} parity {0 1} volts [list $supply 0.0] {
    set file [open $::env(OBJECTS_DIR)/ir_$net.vsrc w]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            if {($i + $j) % 2 != $parity} continue
            puts $file [format "%.3f, %.3f, %.1f, %.3f" \
                [expr {$left + $i * $bump_pitch}] [expr {$bottom + $j * $bump_pitch}] $pad_size $volts]
        }
    }
    close $file
}

# ==============================================================================
# Analysis
# ==============================================================================

# No cell Liberty is read, so that no cell adds a power of its own, and a
# library of units alone gives the platform's resistances their units. The platform gives M8 and
# M9 no resistance: the first run takes the extraction rules' values, the
# second the 0.4 ohm a square that sign-off gives both layers.
set units $::env(OBJECTS_DIR)/ir_units.lib
set file [open $units w]
puts $file {library (ir_units) {
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;
}}
close $file
read_liberty $units
source $::env(PLATFORM_DIR)/setRC.tcl

set results {}
foreach {label m8 m9} {rules 8.4e-3 8.9e-3 signoff 1.0e-2 1.0e-2} {
    set_layer_rc -layer M8 -resistance $m8
    set_layer_rc -layer M9 -resistance $m9
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $::env(OBJECTS_DIR)/ir_$net.vsrc \
            -voltage_file $out/ir_${net}_${label}.csv
        set worst 0.0
        set file [open $out/ir_${net}_${label}.csv]
        gets $file
        while {[gets $file line] >= 0} {
            set volts [lindex [split $line ,] end]
            set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
            set worst [expr {max($worst, $drop)}]
        }
        close $file
        dict set results $label $net $worst
    }
}

# ==============================================================================
# Report
# ==============================================================================

set lines {}
lappend lines "Early static IR drop of corwen_ca, snoop storm at 1.0 times (ESTIMATE)"
lappend lines ""
lappend lines "Estimated power by instance (mW):"
foreach name {top u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend lines [format "  %-8s %6.2f" $name [dict get $budget $name]]
}
lappend lines [format "  %-8s %6.2f  (buffer SRAMs, 2 x %.1f)" buffer [expr {2 * [dict get $sram_mw fakeram7_64x256]}] [dict get $sram_mw fakeram7_64x256]]
lappend lines [format "  %-8s %6.2f" total $storm_mw]
lappend lines ""
lappend lines "Estimated parts: the power split; each partition as [expr {$index / 8}] sinks a supply along"
lappend lines "its M6 straps (SRAM power on the half away from the spine, logic on the pin half);"
lappend lines "the spine's logic spread over [llength $taps] tap cells; the bump pads ([format %.0f $pad_size] um)"
lappend lines "as ideal sources. Partition views: [string trim [exec cat $::env(BANK_VIEWS)/SOURCE]]."
lappend lines ""
lappend lines "Worst drop at instance pins, percent of $supply V (limit $limit_pct %):"
set failed 0
foreach label {rules signoff} {
    foreach net {VDD VSS} {
        set pct [expr {100.0 * [dict get $results $label $net] / $supply}]
        lappend lines [format "  %-4s M8/M9 %-8s %6.2f mV  %5.2f %%" $net $label [expr {1000 * [dict get $results $label $net]}] $pct]
        if {$pct > $limit_pct} {
            set failed 1
        }
    }
}
lappend lines ""
lappend lines [expr {$failed ? "IR ESTIMATE FAIL" : "IR ESTIMATE PASS"}]

set file [open $out/ir_estimate.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
    exit 1
}
