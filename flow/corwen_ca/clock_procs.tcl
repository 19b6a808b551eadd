# ==============================================================================
# clock_procs.tcl : port registers and clock arrivals of the top
# ==============================================================================

# Sourced by cts.tcl, for the port register balance after the tree, and by
# eco_analysis.tcl, for the port register skew on the routed database.

# Registers within ten levels of logic of a port: forward from each input
# port to D pins, backward from each output port to register outputs,
# leaving out the clock, reset and test ports and nets of over 400 loads. In
# R37 the list followed buffers and inverters alone and missed the
# g_probe_bank slot registers, 120 ps early at sign-off. Buffers, inverters
# and hold buffers count as no level: the repair strings a dozen repeaters
# on a scan output's wire across the die, and in R49 the list missed the
# scan chains' last registers behind them
# (u_l2_path.g_probe_bank[3].g_slot[0].slot_q[14] before scan_out[7],
# 109 ps early at sign-off, which counts the scan ports' registers too).
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    set controls {clk ring_clk rst_n ring_rst_n scan_en test_mode}
    foreach term [$block getBTerms] {
        if {[$term getName] in $controls} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set input [expr {[$term getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen [dict create]
        for {set depth 0} {$depth < 10 && [llength $nets]} {incr depth} {
            set next {}
            # The nets of this level, with those behind its buffers appended
            for {set index 0} {$index < [llength $nets]} {incr index} {
                set net [lindex $nets $index]
                if {[dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                if {[llength [$net getITerms]] > 400} continue
                foreach iterm [$net getITerms] {
                    set inst   [$iterm getInst]
                    set master [$inst getMaster]
                    set name   [$master getName]
                    if {[$master isBlock] || [string match ICG* $name] || [string match fakeram* $name]} continue
                    set register [string match SDFH* $name]
                    set through [regexp {^(BUF|INV|HB)} $name]
                    if {$input} {
                        if {![$iterm isInputSignal]} continue
                        if {$register} {
                            if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
                            continue
                        }
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                if {$through} { lappend nets [$output getNet] } else { lappend next [$output getNet] }
                            }
                        }
                    } else {
                        if {![$iterm isOutputSignal]} continue
                        if {$register} { dict set found [$inst getName] 1; continue }
                        foreach input_term [$inst getITerms] {
                            if {[$input_term isInputSignal] && [$input_term getNet] ne "NULL"} {
                                if {$through} { lappend nets [$input_term getNet] } else { lappend next [$input_term getNet] }
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $found]
}

# Clock arrival of a register at the slow corner, in ps
proc clock_arrival {inst} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} { return "" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
    return $arrival
}

# Clock arrivals as sign-off takes them: each register's latency midway
# between early and late, by the procedures of the sign-off SDC helper
# (/opt/signoff/sdc.tcl, which the top's SDC sources), and their mean over
# every register of the clock at each corner. Returns a dict: mean {corner
# ps} and pins {register {corner ps}}, with registers by instance name.
# The flow's own clock_arrival above takes the late arrival with its 5%
# derate and the mean of the gated registers alone; in R39 that put the
# port registers' mean 80 ps after sign-off's at SS.
proc signoff_arrivals {clock} {
    if {[info commands ::clock_arrival::measure] eq ""} {
        error "signoff_arrivals: the SDC helper is not loaded (source the SDC first)"
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "signoff_arrivals: clock $clock is not propagated or reaches no register"
    }
    set result [dict create mean {} pins {}]
    dict for {corner seconds} $means {
        dict set result mean $corner [expr {$seconds * 1e12}]
    }
    dict for {pin corners} $pins {
        # The database's name, as port_registers gives it (the timer's
        # escapes brackets differently)
        set inst [[sta::sta_to_db_inst [$pin instance]] getName]
        dict for {corner seconds} $corners {
            dict set result pins $inst $corner [expr {$seconds * 1e12}]
        }
    }
    return $result
}

# The first instance above a register's clock pin that is not a buffer: a
# clock gate, or "port" at the clock port.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "port" }
        if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return "port"
}

# The buffer (or gate) that drives a register's clock pin
proc clock_leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return "port"
}
