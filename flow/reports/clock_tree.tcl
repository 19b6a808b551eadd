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
if {![dict size $groups]} {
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
