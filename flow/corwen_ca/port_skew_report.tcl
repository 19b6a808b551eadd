# ==============================================================================
# port_skew_report.tcl : port register clock arrivals against the mean
# ==============================================================================

# Reads a database of the top from its results folder (PORT_SKEW_ODB, a
# name such as 4_cts.odb or 6_final.odb; the SDC is read again), with
# sign-off's parasitics when PORT_SKEW_SPEF_DIR names a sign-off folder's
# parasitics (SS.spef, FF.spef), else the flow's own extraction of the
# routed wires, else the placement estimate (PORT_SKEW_PARASITICS = rcx or
# placement). It takes the arrivals as sign-off does (signoff_arrivals in
# clock_procs.tcl) and writes, to PORT_SKEW_OUT: each port register's offset
# from the mean at the slow and fast corners, and the offsets by clock gate
# and by leaf driver. A diagnostic for the tree and the ECO; it judges
# nothing, and sign-off's clocks check stays the measure.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_SKEW_ODB) 4_cts.sdc
set block [ord::get_db_block]
set scripts [file dirname [info script]]
source [file join $scripts routing.tcl]
source [file join $scripts constraints.tcl]
source [file join $scripts clock_procs.tcl]

set source $::env(PORT_SKEW_PARASITICS)
if {$source eq "signoff"} {
    foreach {corner file} {slow SS.spef fast FF.spef} {
        set spef [file join $::env(PORT_SKEW_SPEF_DIR) $file]
        if {![file exists $spef]} { error "port_skew_report: no $spef" }
        read_spef -corner $corner $spef
    }
} elseif {$source eq "rcx"} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(PORT_SKEW_OUT).spef
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
} elseif {$source eq "placement"} {
    estimate_parasitics -placement
} else {
    error "port_skew_report: PORT_SKEW_PARASITICS is $source, not signoff, rcx or placement"
}

set arrivals [signoff_arrivals clk]
set means [dict get $arrivals mean]
set port_registers [port_registers]
set out [open $::env(PORT_SKEW_OUT) w]
puts $out "# Port register clock arrivals of clk ($source parasitics), ps"
dict for {corner mean} $means {
    puts $out [format "# mean %s %.1f over %d registers" $corner $mean [dict size [dict get $arrivals pins]]]
}
set corners [dict keys $means]
set by_gate [dict create]
set by_leaf [dict create]
set all_by_gate [dict create]
dict for {name corners_ps} [dict get $arrivals pins] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict lappend all_by_gate [clock_gate_of $inst] [expr {[dict get $corners_ps slow] - [dict get $means slow]}]
}
set over [dict create]
set rows {}
foreach name $port_registers {
    if {![dict exists $arrivals pins $name]} continue
    set inst [$block findInst $name]
    set offsets {}
    foreach corner $corners {
        set offset [expr {[dict get $arrivals pins $name $corner] - [dict get $means $corner]}]
        lappend offsets $offset
        if {abs($offset) > 50.0} { dict incr over $corner }
    }
    set gate [clock_gate_of $inst]
    set leaf [clock_leaf_of $inst]
    dict lappend by_gate $gate [lindex $offsets 0]
    dict lappend by_leaf "$leaf $gate" [lindex $offsets 0]
    lappend rows [list $name $gate $leaf {*}$offsets]
}
foreach corner $corners {
    puts $out [format "# over 50 ps at %s: %d of %d" $corner [expr {[dict exists $over $corner] ? [dict get $over $corner] : 0}] [llength $rows]]
}
proc stats {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [format "%5d  mean %+7.1f  min %+7.1f  max %+7.1f" [llength $values] \
        [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $out "\n# All registers by clock gate (slow offset): count mean min max"
dict for {gate values} $all_by_gate { puts $out "[stats $values]  $gate" }
puts $out "\n# Port registers by clock gate (slow offset)"
dict for {gate values} $by_gate { puts $out "[stats $values]  $gate" }
puts $out "\n# Port registers by leaf driver (slow offset)"
dict for {leaf values} $by_leaf { puts $out "[stats $values]  $leaf" }
puts $out "\n# Port registers: name gate leaf offset([join $corners {, }])"
foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $out [format "%s %s %s %s" [lindex $row 0] [lindex $row 1] [lindex $row 2] \
        [join [lmap value [lrange $row 3 end] {format %+.1f $value}] " "]]
}
close $out
puts "port_skew_report: $::env(PORT_SKEW_OUT)"
