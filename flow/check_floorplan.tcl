# ============================================================================
# check_floorplan.tcl : placed bank against floorplan and scan targets
# ============================================================================

# Run by openroad with CHECK_ODB (placed database) and CHECK_CONFIG (the
# block's config.mk) in the environment. Exits 1 on any miss, and on any
# input that can't be read.

proc fail_run {message} {
    puts "CHECK ERROR: $message"
    exit 1
}

proc report {name passed figure} {
    upvar #0 misses misses
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
    if {!$passed} {
        incr misses
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Value of a plain make assignment in the config, or "" if it has none
proc config_value {lines name} {
    set value ""
    foreach line $lines {
        if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
            set value $found
        }
    }
    return $value
}

foreach variable {CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail_run "$variable must name a readable file"
    }
}
set channel [open $::env(CHECK_CONFIG)]
set config  [split [read $channel] \n]
close $channel
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    fail_run "can't read $::env(CHECK_ODB): $message"
}

set misses 0
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set die    [$block getDieArea]
set core   [$block getCoreArea]

# ============================================================================
# Targets
# ============================================================================

# Utilisation starts at 56%, held within five points either way
set outline      {129.6 86.4}
set utilisation  {51.0 61.0}
set max_chains   16
set chain_spread 0.10
set top_layer    M6
set pin_layers   {M3 M5}
set clock_offset 1.0

# ============================================================================
# Outline
# ============================================================================

set width  [microns [$die dx]]
set height [microns [$die dy]]
report outline [expr {abs($width - [lindex $outline 0]) < 0.001 && abs($height - [lindex $outline 1]) < 0.001}] \
    [format "%.2f x %.2f um (%.2f:1)" $width $height [expr {$width / $height}]]

# ============================================================================
# Utilisation
# ============================================================================

# Standard cells, taps included, over the core less the SRAMs
set macros {}
set cells  {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
report utilisation [expr {$used >= [lindex $utilisation 0] && $used <= [lindex $utilisation 1]}] \
    [format "%.1f%% (%.0f um2 of cells in %.0f um2, target %s to %s%%)" \
        $used $cell_area [expr {$core_area - $macro_area}] {*}$utilisation]

# ============================================================================
# Keep-outs
# ============================================================================

# No cell, tap or row within the configured halo of an SRAM
set halo_x [config_value $config MACRO_ROWS_HALO_X]
set halo_y [config_value $config MACRO_ROWS_HALO_Y]
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
    fail_run "MACRO_ROWS_HALO_X/Y missing from $::env(CHECK_CONFIG)"
}
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
    set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
    set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
    set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders [$inst getName]
        }
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            lappend intruders [$row getName]
        }
    }
}
report keep-outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells or rows within $halo_x x $halo_y um of an SRAM [lrange $intruders 0 4]"

# ============================================================================
# Pins
# ============================================================================

# Every signal pin on the south edge, on a vertical layer up to M6, clk at
# the centre and each interface's pins side by side
set off_edge {}
set pins {}
set clock_x ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed [$bterm getBPins]
    if {![llength $placed]} {
        lappend off_edge "[$bterm getName] (unplaced)"
        continue
    }
    foreach bpin $placed {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] != [$die yMin] || $layer ni $pin_layers} {
                lappend off_edge "[$bterm getName] ($layer)"
            }
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set name [$bterm getName]
    if {$name eq "clk"} {
        set clock_x $x
    }
    if {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
        set group test
    } else {
        regexp {^([a-z]+)} $name -> group
    }
    lappend pins [list $x $group]
}
report pin-edge [expr {![llength $off_edge]}] \
    "[llength $pins] signal pins, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"

set split {}
set previous ""
foreach pin [lsort -real -index 0 $pins] {
    set group [lindex $pin 1]
    if {$group ne $previous} {
        if {[dict exists $split $group]} {
            dict incr split $group
        } else {
            dict set split $group 0
        }
        set previous $group
    }
}
set broken [dict keys [dict filter $split value {[1-9]*}]]
set centre [expr {$width / 2}]
report pin-groups [expr {![llength $broken] && $clock_x ne "" && abs($clock_x - $centre) <= $clock_offset}] \
    "[dict size $split] interface groups, split: [expr {[llength $broken] ? $broken : {none}}], clk at $clock_x um"

# ============================================================================
# Port registers
# ============================================================================

# Every input's register and every output's driving register within 10 um
# of its pin (centre to centre, x plus y). Constant outputs have none.
source [file join [file dirname [info script]] common port_registers.tcl]
set port_reach  10.0
set registers   [port_registers $block]
set far_ports   {}
set port_worst  0.0
dict for {port insts} $registers {
    set pin [port_pin_centre [$block findBTerm $port]]
    if {$pin eq ""} {
        lappend far_ports "$port (no pin)"
        continue
    }
    foreach inst $insts {
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
        set port_worst [expr {max($port_worst, $distance)}]
        if {$distance > $port_reach} {
            lappend far_ports [format "%s %s %.1f um" $port [$inst getName] $distance]
        }
    }
}
report port-registers [expr {[dict size $registers] && ![llength $far_ports]}] \
    [format "%d ports, worst %.1f um (limit %.0f), %d beyond %s" [dict size $registers] \
        $port_worst $port_reach [llength $far_ports] [lrange $far_ports 0 2]]

# ============================================================================
# Macro orientation
# ============================================================================

# The kit SRAMs have their pins on the west edge: R0 and MX keep them there,
# MY and R180 turn them east. The cells that an SRAM's outputs drive (its
# read data, private to it) must lie mostly on its pin side, and a tag SRAM
# stands at the north edge with its back against another SRAM or the core
# edge.
set facing {}
foreach macro $macros {
    set box [$macro getBBox]
    set pins_east [expr {[$macro getOrient] in {MY R180}}]
    set loads {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {$inst ne $macro} {
                set cell [$inst getBBox]
                lappend loads [expr {([$cell xMin] + [$cell xMax]) / 2}]
            }
        }
    }
    set loads [lsort -integer $loads]
    set median [lindex $loads [expr {[llength $loads] / 2}]]
    set logic_east [expr {[llength $loads] && $median > ([$box xMin] + [$box xMax]) / 2}]
    set back [expr {$pins_east ? [$box xMin] : [$box xMax]}]
    set backed [expr {$back == [$core xMin] || $back == [$core xMax]}]
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $macro && ([$near xMax] == $back || [$near xMin] == $back)
            && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
            set backed 1
        }
    }
    set tag [expr {[[$macro getMaster] getName] eq "fakeram7_256x34"}]
    set far [expr {[$core yMax] - [$box yMax] <= [ord::microns_to_dbu 0.5]}]
    if {![llength $loads] || $pins_east != $logic_east || ($tag && !($backed && $far))} {
        lappend facing [format "%s %s (read logic %s, back %s, top %.2f um)" [$macro getName] \
            [$macro getOrient] [expr {$logic_east ? "east" : "west"}] \
            [expr {$backed ? "against a neighbour" : "free"}] [microns [$box yMax]]]
    }
}
report macro-orientation [expr {![llength $facing]}] \
    "[llength $macros] SRAMs, [llength $facing] facing away from their logic [lrange $facing 0 2]"

# ============================================================================
# Scan chains
# ============================================================================

# Follows a net through buffers and inverters to the SI pins and scan
# outputs that it reaches
proc scan_successors {net out_port} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "$out_port\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found [list flop [$inst getName]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set flops {}
set plain {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|SDFL)} $master]} {
        lappend plain [$inst getName]
    }
}

set lengths {}
set faults  {}
set visited {}
for {set j 0} {[$block findBTerm "scan_in\[$j\]"] ne "NULL"} {incr j} {
    set net [[$block findBTerm "scan_in\[$j\]"] getNet]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend faults "chain $j is open after [expr {$last eq {} ? "scan_in\[$j\]" : $last}]"
            break
        }
        set next [scan_successors $net scan_out]
        if {[llength $next] != 1} {
            lappend faults "chain $j forks or ends after [expr {$last eq {} ? "scan_in\[$j\]" : $last}]: $next"
            break
        }
        lassign [lindex $next 0] kind name
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$j\]"} {
                lappend faults "chain $j ends on $name"
            }
            # A synchronizer's first stage is its own module's stage1
            if {[regexp {(^|\.)stage1(\$|$)} $last]} {
                lappend faults "chain $j ends on the synchronizer stage $last"
            }
            break
        }
        if {[dict exists $visited $name]} {
            lappend faults "$name is reached twice"
            break
        }
        dict set visited $name $j
        set last $name
        incr length
        set net [[[dict get $flops $name] findITerm QN] getNet]
    }
    lappend lengths $length
}
set chains [llength $lengths]
set missed [expr {[dict size $flops] - [dict size $visited]}]
set shortest [expr {$chains ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest  [expr {$chains ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread   [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
report scan-chains [expr {$chains >= 1 && $chains <= $max_chains && ![llength $faults]}] \
    "$chains chains, [llength $faults] faults [lrange $faults 0 2]"
report scan-lengths [expr {$chains && $spread <= $chain_spread}] \
    [format "%d to %d flops (%.1f%% apart)" $shortest $longest [expr {100 * $spread}]]
report scan-coverage [expr {!$missed && ![llength $plain] && [dict size $flops]}] \
    "[dict size $flops] scan flops, $missed outside the chains, [llength $plain] without scan [lrange $plain 0 2]"

# ============================================================================
# Routing layers
# ============================================================================

set max_layer [config_value $config MAX_ROUTING_LAYER]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
                lappend above [$net getName]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend above [$net getName]
            }
        }
    }
}
set above [lsort -unique $above]
report routing-layers [expr {$max_layer eq $top_layer && ![llength $above]}] \
    "MAX_ROUTING_LAYER '$max_layer' (target $top_layer), [llength $above] nets above $top_layer [lrange $above 0 4]"

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses of the targets missed"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
