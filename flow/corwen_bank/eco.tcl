# ============================================================================
# eco.tcl : repair of the routed partition from its own extraction
# ============================================================================

# Sourced by the fill stage (PRE_FILLCELL_TCL) on the routed database. The
# flow's estimates miss where detailed routing detours through the pending
# table: in run R22 sign-off found 49 pins over the 0.2 ns slew limit, a
# clock gate enable 54 ps late and a pending entry's leaf clock net spread
# over 38 um (74 ps of clock slew at TT), none of which the estimates saw.
# This stage extracts the routed database, splits the slowest leaf clock
# nets, repairs slew and timing on the extraction, and routes the database
# again from its guides. Each step's figures are printed.

set block [ord::get_db_block]
set eco_clock_slew  [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 55.0}]
set eco_route_iters [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 10}]

# ----------------------------------------------------------------------------
# Constraints and extraction
# ----------------------------------------------------------------------------

# As after the tree (cts.tcl): the test controls stay free and the chain
# inputs keep their extra hold margin.
set ::clock_tree_built 1
source $::env(BANK_SDC)
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_input_delay {*}$outside -min -40 [get_ports scan_in*]

proc eco_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc eco_report {label} {
    set clock_slew 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew > $clock_slew} {
            set clock_slew $slew
        }
    }
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps (slow), hold %.1f ps (fast), %d slew and %d capacitance violations, register clock slew up to %.1f ps (slow)" \
        $label [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
        [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] $clock_slew]
}

eco_extract before
eco_report "on the routed database"

# Masters before the repair, so that changed cells can be told apart
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The rows were filled before detailed routing (fill.tcl). The fillers are
# taken out for the repair and put back before the changed nets are routed.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] routing.tcl]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slow leaf clock nets
# ----------------------------------------------------------------------------

# A leaf net (registers and the tree's dummy loads only) with a register
# clock pin slower than ECO_CLOCK_SLEW ps at the slow corner gets a second
# buffer of the same size, fed from the same net, for the registers on the
# far side of the widest gap along its longer side. Sign-off's 60 ps limit
# is judged at TT, where the slew is about 8% lower than at SS.
set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $eco_clock_slew} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_nets [$net getName] $net
}

set split 0
foreach net [dict values $slow_nets] {
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[$term isInputSignal]} {
            lappend sinks $term
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} continue
    set leaf_net 1
    foreach term $sinks {
        if {![regexp {^(SDF|DFF|INV)} [[[$term getInst] getMaster] getName]]} {
            set leaf_net 0
        }
    }
    if {!$leaf_net} continue
    set xs {}
    set ys {}
    foreach term $sinks {
        set box [[$term getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    set axis [expr {$width >= $height ? 0 : 1}]
    set order {}
    foreach term $sinks x $xs y $ys {
        lappend order [list $term [expr {$axis ? $y : $x}] $x $y]
    }
    set order [lsort -integer -index 1 $order]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $order]} {incr i} {
        set gap [expr {[lindex $order $i 1] - [lindex $order [expr {$i - 1}] 1]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    set far [lrange $order $cut end]

    set feed   [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_eco_$split"]
    set leaf   [odb::dbNet_create $block "clknet_eco_$split"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        [lindex $entry 0] connect $leaf
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    foreach wired [list $net $feed] {
        if {[$wired getWire] ne "NULL"} {
            odb::dbWire_destroy [$wired getWire]
        }
    }
    puts [format "ECO leaf %s: %d registers over %.1f um, %d moved to %s" [$net getName] \
        [llength $sinks] [ord::dbu_to_microns [expr {$width + $height}]] [llength $far] [$leaf getName]]
    incr split
}
global_connect

# ----------------------------------------------------------------------------
# Slew and timing repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -allow_setup_violations

# ----------------------------------------------------------------------------
# Legalize the new and resized cells only
# ----------------------------------------------------------------------------

set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every signal net is routed again from its guides, the changed nets from
# new ones. Routing only the changed nets left the router with no access
# point on untouched pins beside them (DRT-1231, with their old wires in
# place), and a second attempt in the same session broke 1,900 nets.
set changed_nets {}
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
global_route -end_incremental

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "ECO: $split leaf clock nets split, [llength $changed] cells new or resized on [dict size $changed_nets] nets; $unrouted nets routed again"

detailed_route -droute_end_iter $eco_route_iters \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

eco_extract after
eco_report "after the repair"
