# ============================================================================
# clock_tree.tcl : insertion delay and skew of a level's clock tree
# ============================================================================

proc fail_run {message} {
    puts "CLOCK ERROR: $message"
    exit 1
}

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
set libraries $::env([string toupper $::env(CLOCK_CORNER)]_LIB_FILES)
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) {*}$libraries] {
    if {![file exists $file]} {
        fail_run "missing $file"
    }
}

# ============================================================================
# Design, one corner per session
# ============================================================================

foreach library $libraries {
    read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Arrivals
# ============================================================================

# Register clock pins by clock, and partition clock pins at the top
set groups {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set clock [get_property [lindex $clocks 0] name]
    dict lappend groups "registers on $clock" $arrival
}
foreach pin [get_pins -quiet */clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "corwen_bank"} continue
    dict lappend groups "partition clk pins" [get_property $pin arrival_max_rise]
}

# The registers at the level's own ports
source [file join [file dirname [info script]] .. common port_registers.tcl]
set block [ord::get_db_block]
foreach inst [lsort -unique [concat {*}[dict values [port_registers $block]]]] {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {![llength $pin]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    dict lappend groups "port registers" $arrival
}
# The port register group takes arrivals without asking for a clock, so
# only a group of clocked registers counts here (make signoff of R41 found
# the report passing constraints with no clock on the port registers'
# arrivals alone).
if {![llength [lsearch -all -glob [dict keys $groups] "registers on *"]]} {
    fail_run "no register reached by a clock"
}

puts "Clock tree of $::env(CLOCK_ODB), mode func, $::env(CLOCK_CORNER) corner"
puts "Parasitics $parasitics"
puts [format "%-28s %7s %9s %9s %9s %9s" Group Pins "Min ps" "Mean ps" "Max ps" "Spread ps"]
dict for {group values} $groups {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-28s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] \
        $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}
report_clock_skew

# ============================================================================
# Hold buffers
# ============================================================================

# Each chain of hold buffers is followed to the pin that it serves and back
# to the cell that drives it. A chain into a flop's SI pin is a scan hop;
# one from or to a port is interface; the rest go between registers or into
# SRAMs. For each chain into a flop, the capture clock's lead over the
# launch clock of its worst hold path (min arrivals) tells whether the
# tree's spread made it.
proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc chain_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_hold_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[chain_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $term
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks $bterm
    }
    return $sinks
}

proc chain_source {net} {
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_hold_buffer $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [chain_source [$input getNet]]
                }
            }
        }
        return $term
    }
    return ""
}

proc clock_min_arrival {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {![llength $pin]} {
        return ""
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

set classes {}
set leads   {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set input ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set input [$term getNet]
        }
    }
    if {$input eq ""} continue
    set source [chain_source $input]
    # Count each chain once, at its first buffer
    set first 1
    foreach term [$input getITerms] {
        if {[$term isOutputSignal] && [is_hold_buffer [$term getInst]]} {
            set first 0
        }
    }
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set output [$term getNet]
        }
    }
    if {$output eq ""} continue
    set sinks [chain_sinks $output]
    set class "register to register"
    set capture ""
    set sink_pin ""
    foreach sink $sinks {
        if {[string match *dbBTerm* $sink]} {
            set class "interface (output port)"
            break
        }
        set master [[$sink getInst] getMaster]
        if {[$master isBlock]} {
            set class "SRAM input"
            break
        }
        if {[[$sink getMTerm] getName] eq "SI"} {
            set class "scan hop"
            set capture [$sink getInst]
            set sink_pin [get_pins [$capture getName]/SI]
            break
        }
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            set capture [$sink getInst]
            set sink_pin [get_pins [$capture getName]/[[$sink getMTerm] getName]]
        } elseif {[regexp {^ICG} [$master getName]]} {
            set class "clock gate enable"
        } elseif {$capture eq ""} {
            set class "logic before a register"
        }
    }
    if {$class in {"register to register" "logic before a register"} && [string match *dbBTerm* $source]} {
        set class "interface (input port)"
    }
    dict incr classes $class
    if {!$first || $capture eq "" || $sink_pin eq ""} continue
    set path [find_timing_paths -to $sink_pin -path_delay min -group_path_count 1]
    if {![llength $path]} continue
    set start [get_cells -quiet -of_objects [get_property [lindex $path 0] startpoint]]
    if {![llength $start]} continue
    set launch [sta::sta_to_db_inst $start]
    if {$launch eq "NULL" || ![regexp {^(DFF|SDF)} [[$launch getMaster] getName]]} continue
    set launch_arrival  [clock_min_arrival $launch]
    set capture_arrival [clock_min_arrival $capture]
    if {$launch_arrival eq "" || $capture_arrival eq ""} continue
    dict lappend leads $class [expr {$capture_arrival - $launch_arrival}]
}

puts ""
puts [format "Hold buffers: %d" [tcl::mathop::+ 0 {*}[dict values $classes]]]
puts [format "%-28s %8s %8s %14s %14s" Path Buffers "Timed" "Lead mean ps" "Lead > 20 ps"]
dict for {class count} $classes {
    set values [expr {[dict exists $leads $class] ? [dict get $leads $class] : {}}]
    if {[llength $values]} {
        set mean [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        set late 0
        foreach value $values {
            if {$value > 20.0} { incr late }
        }
    } else {
        set mean -
        set late -
    }
    puts [format "%-28s %8d %8s %14s %14s" $class $count [llength $values] $mean $late]
}
