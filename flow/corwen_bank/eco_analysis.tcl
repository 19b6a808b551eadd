# ============================================================================
# eco_analysis.tcl : swap list from an extraction of the routed partition
# ============================================================================

# Run apart from the ECO's own session, because extract_parasitics drops
# the routed wires' patches from the database that it reads. Round 1 (eco.tcl,
# in the fill stage) reads the detailed route, 5_2_route.odb, and writes
# eco_swaps.txt and eco_buffers.txt; round N > 1 (eco_round.tcl, ECO_ROUND =
# N) reads what round N-1 left, 5_route_eco<N-1>.odb, and writes
# eco_rN_swaps.txt and eco_rN_buffers.txt.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_prefix [expr {$eco_round == 1 ? "eco_" : "eco_r${eco_round}_"}]
if {$eco_round == 1} {
    load_design 5_2_route.odb 5_1_grt.sdc
} else {
    load_design 5_route_eco[expr {$eco_round - 1}].odb 5_1_grt.sdc
}

set block [ord::get_db_block]

# Margins on the flow's extraction, for the step to sign-off's
set eco_setup_margin 15.0
set eco_slew_limit   0.19
set eco_hold_margin  5.0
set eco_clock_slew   62.0
set eco_rounds       4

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

# The technology LEF has no cut resistance. These are the platform's own
# via values (setRC.tcl), in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${eco_prefix}routed.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc eco_report {label} {
    puts [format "ECO %s: setup %.1f ps (slow), hold %.1f ps (slow), %.1f ps (fast), %d slew violations" \
        $label [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
        [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]
}

eco_report "before swaps"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common eco_swaps.tcl]

# Slow register clock pins: the leaf buffer to SLVT. Sign-off's limit of
# 60 ps is judged at TT, about 8% below the slow corner's slew.
set changed 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $eco_clock_slew} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        incr changed [eco_swap [sta::sta_to_db_inst [get_cells -of_objects $driver]] SL]
    }
}
puts "ECO clock: leaf buffers of register clock pins over $eco_clock_slew ps to SLVT: $changed"

# Late paths: every cell on the path to SLVT
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $eco_setup_margin]
    set changed 0
    foreach inst [eco_path_insts $paths] {
        incr changed [eco_swap $inst SL]
    }
    puts "ECO setup round $round: [llength $paths] paths within $eco_setup_margin ps, $changed cells to SLVT"
    if {!$changed} {
        break
    }
}

# Slow pins: the driver of the net to SLVT
report_check_types -max_slew -violators -digits 3 > $::env(REPORTS_DIR)/eco_slew_before.rpt
set changed 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $eco_slew_limit * 1000.0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    incr pins
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        incr changed [eco_swap [sta::sta_to_db_inst [get_cells -of_objects $driver]] SL]
    }
}
puts "ECO slew: $pins pins over $eco_slew_limit ns, $changed drivers to SLVT"

# Early paths are reported only. A launching flop swapped to RVT for hold
# (run R31) read -1,083 ps of setup at the slow corner afterwards, so no
# flop is swapped for hold.
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin]
puts "ECO hold: [llength $paths] paths within $eco_hold_margin ps at the fast corner, none swapped"

eco_report "after swaps"
report_check_types -max_slew -violators -digits 3 > $::env(REPORTS_DIR)/eco_slew_after.rpt

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# What the swaps leave is mended with buffers, which the fill stage inserts
# and routes (eco.tcl). In run R32, 28 pins stayed over 0.2 ns after the
# swaps: an SDFHx1 driving three loads 25 um away (0.317 ns), and a repair
# buffer driving ten loads over 37 x 18 um (0.290 ns); and one SRAM data
# input missed hold by 3.5 ps at the fast corner.
#
# Slew: where every load of a net is slow, the driver is too weak for the
# wire, and a BUFx4 beside the driver takes all the loads. Otherwise a
# BUFx4 half way from the driver to the centre of the slow loads takes
# those, as a repeater: at the loads it would only move the slow edge to
# its own input. More than four slow loads get
# a buffer at their centre and a repeater (below). Clock nets are left to
# the tree.
set buffers {}
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $eco_slew_limit * 1000.0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    dict lappend slow_nets [get_full_name $net] [get_full_name $pin]
}
dict for {name slow} $slow_nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        puts "ECO slew: net $name has no cell driver or reaches a port, left as it is"
        continue
    }
    lassign [$driver getAvgXY] found x y
    set cx 0
    set cy 0
    foreach pin_name $slow {
        lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found px py
        incr cx $px
        incr cy $py
    }
    set cx [expr {$cx / [llength $slow]}]
    set cy [expr {$cy / [llength $slow]}]
    # More than four slow loads: a BUFx4 at their centre drives them on
    # short wires, and a BUFx12f half way from the driver to it, when that
    # is more than 20 um, repeats the long wire. In R54 the eight address
    # inputs of net6014 lay within 14 um of their centre, 61 um from the
    # driver: one BUFx4 half way left them at 0.31 ns at sign-off, one
    # BUFx12f half way at 0.227 ns (the 28 um on from it to the loads), and
    # BUFx4s at the centres of groups of four at 0.384 ns at their own
    # inputs (the whole 61 um on the driver).
    if {[llength $slow] > 4} {
        set repeater {}
        if {abs($x - $cx) + abs($y - $cy) > [ord::microns_to_dbu 20.0]} {
            set repeater [list BUFx12f_ASAP7_75t_L [ord::dbu_to_microns [expr {($x + $cx) / 2}]] \
                [ord::dbu_to_microns [expr {($y + $cy) / 2}]]]
        }
        lappend buffers [list slew $name BUFx4_ASAP7_75t_L [ord::dbu_to_microns $cx] \
            [ord::dbu_to_microns $cy] $slow {*}$repeater]
        continue
    }
    if {[llength $slow] < $loads} {
        set x [expr {($x + $cx) / 2}]
        set y [expr {($y + $cy) / 2}]
    }
    lappend buffers [list slew $name BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $slow]
}

# Clock slew: in R34 one branch net of the ungated tree, a BUFx12 at the
# south with six SRAM clock buffers along the north edge among its 17 loads,
# reached 0.2475 ns at those far inputs (8 pins over). A repeater of the
# driver's own kind, half way from the driver to the centre of the slow
# loads, takes those loads. The tree stage's own fix (R35) moved the whole
# route and did not finish.
set clock_nets {}
foreach pin [get_pins -hierarchical */A] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $eco_slew_limit * 1000.0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        continue
    }
    dict lappend clock_nets [get_full_name $net] [get_full_name $pin]
}
dict for {name slow} $clock_nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "ECO clock slew: net $name has no buffer driver, left as it is"
        continue
    }
    lassign [$driver getAvgXY] found x y
    set cx 0
    set cy 0
    foreach pin_name $slow {
        lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found px py
        incr cx $px
        incr cy $py
    }
    set x [expr {($x + $cx / [llength $slow]) / 2}]
    set y [expr {($y + $cy / [llength $slow]) / 2}]
    set master [[[$driver getInst] getMaster] getName]
    puts "ECO clock slew: net $name, [llength $slow] slow inputs to a $master repeater"
    lappend buffers [list clock $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $slow]
}

# Hold: an endpoint still short at the fast corner, with setup to spare at
# the slow one, gets a BUFx2 beside it.
set hold_margin 2.0
set hold_setup_floor 60.0
# The endpoints are taken first: a later find_timing_paths frees the paths
# of the one before. Ports are left to the top.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
    if {$path in {"" NULL}} {
        continue
    }
    set pin [get_property $path endpoint]
    if {$pin in {"" NULL} || [string first / [get_full_name $pin]] < 0} {
        continue
    }
    lappend hold_pins $pin
}
foreach pin $hold_pins {
    # An endpoint with no setup check (find_timing_paths gives NULL) is
    # left as it is.
    set setup_path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    set setup ""
    if {$setup_path ni {"" NULL}} {
        set setup [get_property $setup_path slack]
    }
    if {$setup eq "" || $setup eq "INF" || $setup < $hold_setup_floor} {
        puts "ECO hold: [get_full_name $pin] has no setup path or [format %s $setup] ps of setup, left as it is"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        puts "ECO hold: [get_full_name $pin] has no net, left as it is"
        continue
    }
    if {[dict exists $slow_nets [get_full_name $net]]} {
        puts "ECO hold: [get_full_name $pin] is on a net that gets a slew buffer, left as it is"
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend buffers [list hold [get_full_name $net] BUFx2_ASAP7_75t_R [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [list [get_full_name $pin]]]
}

set list [open $::env(RESULTS_DIR)/${eco_prefix}buffers.txt w]
foreach buffer $buffers {
    puts $list $buffer
}
close $list
puts "ECO buffers: [llength $buffers] to insert ($::env(RESULTS_DIR)/${eco_prefix}buffers.txt)"

# The list of swaps, for the fill stage and the run record
eco_write_swaps $::env(RESULTS_DIR)/${eco_prefix}swaps.txt
