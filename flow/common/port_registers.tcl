# ============================================================================
# port_registers.tcl : find the register behind each signal port
# ============================================================================

# An input's register is the first flop that its net reaches at a data pin,
# through buffers and inverters (port and hold buffers) and at most three
# other single-output gates (the reset gating of a valid bit). An output's
# register is the flop that drives it the same way (the inverter after a
# QN-only scan flop). Clock, scan and test ports have no port register.
set ::port_register_skip {^(clk|test_mode|scan_en|scan_in.*|scan_out.*)$}

proc port_register_is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

# A buffer or an inverter counts as a 64th of a gate
proc port_register_step {master depth} {
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        return [expr {$depth + 1.0 / 64}]
    }
    return [expr {$depth + 1}]
}

proc port_register_gate_output {inst} {
    set outputs {}
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {[$term isOutputSignal] && $type ni {POWER GROUND} && [$term getNet] ne "NULL"} {
            lappend outputs $term
        }
    }
    if {[llength $outputs] != 1} {
        return ""
    }
    return [lindex $outputs 0]
}

proc port_register_forward {net depth} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[port_register_is_flop $master]} {
            if {[[$term getMTerm] getName] ni {CLK SE}} {
                lappend found $inst
            }
        } else {
            set next [port_register_step $master $depth]
            set output [port_register_gate_output $inst]
            if {$next <= 3.7 && $output ne ""} {
                lappend found {*}[port_register_forward [$output getNet] $next]
            }
        }
    }
    return $found
}

proc port_register_backward {net depth} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst   [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return {}
        }
        if {[port_register_is_flop $master]} {
            return [list $inst]
        }
        set next [port_register_step $master $depth]
        if {$next > 3.7} {
            return {}
        }
        set found {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[port_register_backward [$input getNet] $next]
            }
        }
        return $found
    }
    return {}
}

# Dictionary of port name to its registers, for every signal port that has one
proc port_registers {block} {
    set result {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp $::port_register_skip [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [port_register_forward $net 0]
        } else {
            set registers [port_register_backward $net 0]
        }
        if {[llength $registers]} {
            dict set result [$bterm getName] [lsort -unique $registers]
        }
    }
    return $result
}

# Centre of a port's first pin shape, in microns
proc port_pin_centre {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
}
