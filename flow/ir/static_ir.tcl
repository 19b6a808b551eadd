# ============================================================================
# static_ir.tcl : static IR drop of one level in one workload
# ============================================================================

proc fail_run {message} {
    puts "IR ERROR: $message"
    exit 1
}

proc value_or_zero {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return 0
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path]} {
        fail_run "$name: $path cannot be read"
    }
    return $path
}

# ============================================================================
# Inputs and limits
# ============================================================================

set odb      [input_file ODB]
set level    [input LEVEL]
set workload [input WORKLOAD]
set activity [input_file ACTIVITY]
set scope    [input SCOPE]
set platform [input PLATFORM_DIR]
set libs     [input LIBS]
set sdc      [input_file SDC]
if {$level ni {bank top}} {
    fail_run "LEVEL must be bank or top, not '$level'"
}
if {$workload ni {storm shift}} {
    fail_run "WORKLOAD must be storm or shift, not '$workload'"
}
set map_out [expr {[info exists ::env(CURRENT_MAP)] ? $::env(CURRENT_MAP) : ""}]
if {$map_out ne "" && $level ne "bank"} {
    fail_run "CURRENT_MAP is written at LEVEL bank only"
}
if {$map_out ne ""} {
    set work [file rootname $map_out]
} else {
    set work [file rootname [input REPORT]]
}
file mkdir $work

# The 3% at 1.25 times workload power is 2.4% at 1.0 times, shared between
# the levels because their drops add.
set supply      0.7
set scale       1.25
set limit_pct   [dict get {bank 0.4 top 2.0} $level]

# SRAM power for IR (mW), a tenth of it in shift. The SRAMs' Liberty is not
# read, so that their own table power is not added to these figures.
set sram_mw     {fakeram7_256x34 1.5 fakeregfile_64x64 1.2 fakeram7_64x256 3.0}
set sram_factor [dict get {storm 1.0 shift 0.1} $workload]
set sram_count  [dict get {bank {fakeram7_256x34 8 fakeregfile_64x64 1} top {fakeram7_64x256 2}} $level]

# ============================================================================
# Design and timing views
# ============================================================================

read_db $odb
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set design [$block getName]

# Clock and repair buffers join the supply nets only in the flow's final
# step, so a database from before it is connected here in the same way.
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend floating [$inst getName]
            break
        }
    }
}
if {[llength $floating]} {
    fail_run "[llength $floating] instances have a supply pin on no net, [lindex $floating 0] first"
}

# The kit's views warn of timing groups on output pins, and the SDC names
# the SRAMs' Liberty cells, which are left out here.
suppress_message STA 1212
suppress_message STA 354
foreach lib $libs {
    read_liberty $lib
}

# The mode's own constraints hold test_mode and scan_en as the workload
# does: low in the storm, high through the shift window.
set ::env(SIGNOFF_MODE) [dict get {storm func shift shift} $workload]
read_sdc $sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [input_file SPEF]
    set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
    source $platform/setRC.tcl
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $work/extracted.spef
        read_spef $work/extracted.spef
        set parasitics "extracted from the routed wires"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $scope $activity

# Pins that no workload bit reaches would fall back to a default, so most of
# them must come from the run.
report_activity_annotation > $work/annotation.txt
set file [open $work/annotation.txt]
set annotation [read $file]
close $file
set counts {}
foreach {- origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    dict set counts $origin $count
}
if {![dict exists $counts saif]} {
    puts $annotation
    fail_run "no pin annotated from $activity (scope $scope)"
}
set annotated [dict get $counts saif]
set pins [expr {[tcl::mathop::+ {*}[dict values $counts]] - [value_or_zero $counts constant]}]
if {$annotated < 0.95 * $pins} {
    puts $annotation
    fail_run "$annotated of $pins pins annotated from $activity (scope $scope)"
}

# ============================================================================
# SRAM power
# ============================================================================

set srams {}
set sram_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_mw $master]} continue
    set watts [expr {[dict get $sram_mw $master] * $sram_factor * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    dict incr srams $master
    set sram_total [expr {$sram_total + $watts}]
}
dict for {master count} $sram_count {
    set found [value_or_zero $srams $master]
    if {$found != $count} {
        fail_run "$found instances of $master, expected $count"
    }
}

# ============================================================================
# Cell power
# ============================================================================

set scene [sta::cmd_scene]
set cell_total 0.0
set cell_power {}
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master  [[$db_inst getMaster] getName]
    if {[dict exists $sram_mw $master] || $master eq "corwen_bank"} continue
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {$watts <= 0.0} continue
    dict set cell_power [$db_inst getName] $watts
    set cell_total [expr {$cell_total + $watts}]
}
if {$cell_total <= 0.0} {
    fail_run "the cells draw no power"
}
report_power

# ============================================================================
# Current map for the top
# ============================================================================

# Power summed into square bins of the partition's own outline, cells at
# their centres and each SRAM spread over its area. The top draws the
# partition's current through its M6 pins near these bins.
if {$map_out ne ""} {
    set bin   5.4
    set die   [$block getDieArea]
    set map   {}
    set total 0.0
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $cell_power $name]} {
            set watts [dict get $cell_power $name]
        } elseif {[dict exists $sram_mw $master]} {
            set watts [expr {[dict get $sram_mw $master] * $sram_factor * 1e-3}]
        } else {
            continue
        }
        set box    [$inst getBBox]
        set left   [expr {int(([$box xMin] - [$die xMin]) / ($bin * $dbu))}]
        set right  [expr {int(([$box xMax] - 1 - [$die xMin]) / ($bin * $dbu))}]
        set bottom [expr {int(([$box yMin] - [$die yMin]) / ($bin * $dbu))}]
        set top    [expr {int(([$box yMax] - 1 - [$die yMin]) / ($bin * $dbu))}]
        if {![dict exists $sram_mw $master]} {
            set left   [expr {int((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / ($bin * $dbu))}]
            set right  $left
            set bottom [expr {int((([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / ($bin * $dbu))}]
            set top    $bottom
        }
        set share [expr {$watts / (($right - $left + 1) * ($top - $bottom + 1))}]
        for {set i $left} {$i <= $right} {incr i} {
            for {set j $bottom} {$j <= $top} {incr j} {
                dict set map "$i $j" [expr {[value_or_zero $map "$i $j"] + $share}]
            }
        }
        set total [expr {$total + $watts}]
    }

    set file [open $map_out w]
    puts $file "# Generated by flow/ir/static_ir.tcl: $design power in $bin um bins, $workload workload"
    puts $file [format "outline %.3f %.3f bin %.3f total %.6e" \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $bin $total]
    foreach key [lsort -dictionary [dict keys $map]] {
        puts $file [format "%s %.6e" $key [dict get $map $key]]
    }
    close $file
    puts [format "%s: %s %s power %.3f mW (cells %.3f, SRAMs %.3f), %d of %d pins annotated" \
        $map_out $scope $workload [expr {$total * 1e3}] [expr {$cell_total * 1e3}] \
        [expr {$sram_total * 1e3}] $annotated $pins]
    exit 0
}

# ============================================================================
# Partitions at the top
# ============================================================================

# A partition instance would tie all its supply pins to one node, so its
# pins are taken off the grid and each M6 strap that an M8 strap of the top
# lies on is laid again as a row of sink cells. The partition's own grid
# carries the current of its other straps to these, so each bin of its
# current map is drawn at the nearest sink of each net.
set partition_total 0.0
set partitions {}
set sink_power {}
set sink_net   {}
if {$level eq "top"} {
    set pieces 16
    set maps {}
    foreach entry [input BANK_MAPS] {
        lassign [split $entry =] name path
        if {![file readable $path]} {
            fail_run "no current map of $name: $path"
        }
        dict set maps $name $path
    }

    set straps {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} continue
                dict lappend straps $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    if {![dict exists $straps VDD] || ![dict exists $straps VSS]} {
        fail_run "the top has no M8 straps of VDD and VSS"
    }

    # Sinks: {instance net x0 y0 x1 y1} in die units
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "corwen_bank"} continue
        set name [$inst getName]
        if {![dict exists $maps $name]} {
            fail_run "no current map given for $name"
        }
        lappend partitions $inst
        set box  [$inst getBBox]
        set flip [expr {[$inst getOrient] in {MX R180}}]
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            fail_run "$name is turned by 90 degrees"
        }
        foreach net {VDD VSS} {
            foreach mpin [[$master findMTerm $net] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M6"} continue
                    set low  [expr {$flip ? [$master getHeight] - [$shape yMax] : [$shape yMin]}]
                    set high [expr {$flip ? [$master getHeight] - [$shape yMin] : [$shape yMax]}]
                    set mirror [expr {[$inst getOrient] in {MY R180}}]
                    set x0 [expr {$mirror ? [$box xMax] - [$shape xMax] : [$box xMin] + [$shape xMin]}]
                    set x1 [expr {$mirror ? [$box xMax] - [$shape xMin] : [$box xMin] + [$shape xMax]}]
                    set y0 [expr {[$box yMin] + $low}]
                    set y1 [expr {[$box yMin] + $high}]
                    foreach strap [dict get $straps $net] {
                        lassign $strap left bottom right top
                        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
                            lappend sinks [list $name $net $x0 $y0 $x1 $y1]
                            break
                        }
                    }
                }
            }
        }
    }
    if {![llength $partitions]} {
        fail_run "no corwen_bank instance in $odb"
    }

    # Sink masters: one M6 pin over the cell, one master for each size
    set lef $work/ir_sinks_$workload.lef
    set file [open $lef w]
    puts $file "VERSION 5.8 ;"
    set masters {}
    foreach sink $sinks {
        lassign $sink name net x0 y0 x1 y1
        set length [expr {($x1 - $x0) / $pieces}]
        set key "$net [expr {$y1 - $y0}] $length"
        if {[dict exists $masters $key]} continue
        set cell ir_sink_[dict size $masters]
        dict set masters $key $cell
        set size [format "%.4f %.4f" [expr {$length / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        puts $file "MACRO $cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [join $size { BY }] ;"
        puts $file "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
        puts $file "    PORT\n      LAYER M6 ;\n        RECT 0 0 $size ;\n    END\n  END $net"
        puts $file "END $cell"
    }
    puts $file "END LIBRARY"
    close $file
    read_lef $lef

    # Sink cells and their centres by partition and net
    set index 0
    set centres {}
    foreach sink $sinks {
        lassign $sink name net x0 y0 x1 y1
        set length [expr {($x1 - $x0) / $pieces}]
        set master [[ord::get_db] findMaster [dict get $masters "$net [expr {$y1 - $y0}] $length"]]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set cell [odb::dbInst_create $block $master ir_sink_${name}_${net}_[incr index]]
            dict set sink_net [$cell getName] $net
            $cell setOrigin [expr {int($x0 + $piece * $length)}] $y0
            $cell setPlacementStatus FIRM
            dict lappend centres "$name $net" [list [$cell getName] \
                [expr {$x0 + ($piece + 0.5) * $length}] [expr {($y0 + $y1) / 2.0}]]
        }
    }
    add_global_connection -net VDD -inst_pattern {^ir_sink_.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {^ir_sink_.*} -pin_pattern {^VSS$} -ground
    global_connect

    foreach inst $partitions {
        set name [$inst getName]
        set file [open [dict get $maps $name]]
        set header {}
        while {[gets $file line] >= 0} {
            if {[string match "#*" $line]} continue
            if {[lindex $line 0] eq "outline"} {
                lassign $line - width height - bin - total
                set header 1
                continue
            }
            if {$header eq ""} {
                fail_run "[dict get $maps $name] has no outline line"
            }
            lassign $line i j watts
            set x [expr {($i + 0.5) * $bin}]
            set y [expr {($j + 0.5) * $bin}]
            set box [$inst getBBox]
            if {[$inst getOrient] in {MY R180}} {
                set x [expr {$width - $x}]
            }
            if {[$inst getOrient] in {MX R180}} {
                set y [expr {$height - $y}]
            }
            set x [expr {[$box xMin] + $x * $dbu}]
            set y [expr {[$box yMin] + $y * $dbu}]
            foreach net {VDD VSS} {
                if {![dict exists $centres "$name $net"]} {
                    fail_run "$name has no $net strap under an M8 strap of the top"
                }
                set best ""
                set nearest 0
                foreach centre [dict get $centres "$name $net"] {
                    lassign $centre cell cx cy
                    set distance [expr {hypot($cx - $x, $cy - $y)}]
                    if {$best eq "" || $distance < $nearest} {
                        set best $cell
                        set nearest $distance
                    }
                }
                dict set sink_power $best [expr {[value_or_zero $sink_power $best] + $watts}]
            }
        }
        close $file
        if {$header eq ""} {
            fail_run "[dict get $maps $name] is empty"
        }
        dict set partition_power $name $total
        set partition_total [expr {$partition_total + $total}]
    }
    dict for {cell watts} $sink_power {
        set_pdnsim_inst_power -inst $cell -power $watts
    }

    foreach inst $partitions {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
                $term disconnect
            }
        }
    }

    # The platform gives M8 and M9 no resistance: both take the 0.01 that
    # sign-off uses, the higher of it and the extraction rules' values.
    set_layer_rc -layer M8 -resistance 1.0e-2
    set_layer_rc -layer M9 -resistance 1.0e-2
}

# ============================================================================
# Sources
# ============================================================================

# The partition is fed over its M6 supply pins, its block terminals. The
# top is fed from the bump array: VDD and VSS alternate on a 50 um
# checkerboard, each bump over a 16 um pad.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set sources {}
if {$level eq "top"} {
    set bump_pitch 50.0
    set pad_size   16.0
    set die     [$block getDieArea]
    set width   [expr {[$die dx] / double($dbu)}]
    set height  [expr {[$die dy] / double($dbu)}]
    set columns [expr {int(($width - $pad_size) / $bump_pitch) + 1}]
    set rows    [expr {int(($height - $pad_size) / $bump_pitch) + 1}]
    set left    [expr {[$die xMin] / double($dbu) + ($width - ($columns - 1) * $bump_pitch) / 2}]
    set bottom  [expr {[$die yMin] / double($dbu) + ($height - ($rows - 1) * $bump_pitch) / 2}]
    foreach net {VDD VSS} parity {0 1} volts [list $supply 0.0] {
        set path $work/bumps_$net.vsrc
        set file [open $path w]
        set count 0
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                if {($i + $j) % 2 != $parity} continue
                puts $file [format "%.3f, %.3f, %.1f, %.3f" \
                    [expr {$left + $i * $bump_pitch}] [expr {$bottom + $j * $bump_pitch}] $pad_size $volts]
                incr count
            }
        }
        close $file
        if {$count == 0} {
            fail_run "no $net bump falls on the die"
        }
        dict set sources $net [list -vsrc $path]
        dict set bumps $net $count
    }
} else {
    foreach net {VDD VSS} {
        set shapes 0
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M6"} {
                        incr shapes
                    }
                }
            }
        }
        if {$shapes == 0} {
            fail_run "$net has no M6 pin to feed it"
        }
        dict set sources $net {}
        dict set bumps $net $shapes
    }
}

# ============================================================================
# Analysis
# ============================================================================

set drops {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail_run "$net grid check: $message"
    }
    set csv $work/${workload}_$net.csv
    file delete $csv
    if {[catch {analyze_power_grid -net $net {*}[dict get $sources $net] -voltage_file $csv} message]} {
        fail_run "$net analysis: $message"
    }
    if {![file exists $csv]} {
        fail_run "$net analysis wrote no voltages"
    }
    set worst ""
    set where ""
    set reached {}
    set file [open $csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        dict set reached [lindex $fields 0] 1
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} {
            fail_run "$csv: line not read: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 1]
        }
    }
    close $file
    if {$worst eq ""} {
        fail_run "$csv holds no instance pin"
    }

    # An instance whose pins meet no grid node would draw no current.
    set drawing [dict keys $cell_power]
    dict for {cell watts} $sink_power {
        if {[dict get $sink_net $cell] eq $net} {
            lappend drawing $cell
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $sram_mw [[$inst getMaster] getName]]} {
            lappend drawing [$inst getName]
        }
    }
    set unreached [lmap name $drawing {
        if {[dict exists $reached $name]} continue
        set name
    }]
    if {[llength $unreached]} {
        fail_run "$net reaches no pin of [llength $unreached] instances, [lindex $unreached 0] first"
    }
    dict set drops $net [list $worst [join $where /]]
}

# ============================================================================
# Report
# ============================================================================

set total [expr {$cell_total + $sram_total + $partition_total}]
set lines {}
lappend lines "Static IR drop of $design, $workload workload, at 1.0 times its power"
lappend lines ""
if {[info exists ::env(SOURCE_ODB)] && $::env(SOURCE_ODB) ne ""} {
    lappend lines [format "  %-12s %s (from %s)" Database $odb $::env(SOURCE_ODB)]
} else {
    lappend lines [format "  %-12s %s" Database $odb]
}
lappend lines [format "  %-12s %s, scope %s, %d of %d pins annotated" Activity $activity $scope $annotated $pins]
lappend lines [format "  %-12s %s" Parasitics $parasitics]
lappend lines [format "  %-12s %.1f V at the typical corner" Supply $supply]
if {$level eq "top"} {
    lappend lines [format "  %-12s %d VDD and %d VSS bumps, %.0f um pitch, %.0f um pads" Sources \
        [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch $pad_size]
    set fed [llength [lsearch -all -index 1 $sinks VDD]]
    lappend lines [format "  %-12s %d copies, drawn at %d M6 straps of each net under M8 straps, %d sinks a strap" \
        Partitions [llength $partitions] [expr {$fed / [llength $partitions]}] $pieces]
} else {
    lappend lines [format "  %-12s %d VDD and %d VSS pin shapes on M6" Sources \
        [dict get $bumps VDD] [dict get $bumps VSS]]
}
lappend lines ""
lappend lines "Power (mW):"
lappend lines [format "  %-22s %8.3f" "cells" [expr {$cell_total * 1e3}]]
lappend lines [format "  %-22s %8.3f  (%s)" "SRAMs" [expr {$sram_total * 1e3}] \
    [join [lmap {master count} $srams {format "%d x %s" $count $master}] ", "]]
foreach inst $partitions {
    set name [$inst getName]
    lappend lines [format "  %-22s %8.3f" "partition $name" [expr {[dict get $partition_power $name] * 1e3}]]
}
lappend lines [format "  %-22s %8.3f" "total" [expr {$total * 1e3}]]
lappend lines ""
lappend lines [format "Worst drop at an instance pin, against the %s share of the limit:" $level]
lappend lines [format "  %-4s %9s %8s %9s %12s %9s  %-6s %s" Rail "Drop (mV)" "Drop (%)" "Limit (%)" \
    "At 1.25x (%)" "Limit (%)" Result "Worst pin"]
set failed 0
foreach net {VDD VSS} {
    lassign [dict get $drops $net] worst where
    set pct [expr {100.0 * $worst / $supply}]
    set result [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        set failed 1
    }
    lappend lines [format "  %-4s %9.3f %8.3f %9.2f %12.3f %9.2f  %-6s %s" $net [expr {$worst * 1e3}] $pct \
        $limit_pct [expr {$pct * $scale}] [expr {$limit_pct * $scale}] $result $where]
}
lappend lines ""
lappend lines [expr {$failed ? "IR FAIL" : "IR PASS"}]

set file [open [input REPORT] w]
puts $file "# Generated by flow/ir/static_ir.tcl"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
    exit 1
}
