# ============================================================================
# eco_analysis.tcl : swaps, buffers and resizes from an extraction of the
# routed top
# ============================================================================

# Run apart from the fill stage by eco.tcl, because extract_parasitics drops
# the routed wires' patches from the database that it reads. It writes
# four lists to the results folder, which eco.tcl applies to the routed
# database: eco_swaps.txt (threshold-voltage swaps, no wire changes),
# eco_buffers.txt (buffers inserted and routed), eco_resizes.txt (drivers
# raised to a stronger buffer) and eco_rehooks.txt (port registers' clock
# pins moved to another leaf of their gate).
#
# In run R38 the routed top came to sign-off with what global-route repair
# had left or detailed routing had made: setup -44.6 ps at SS on 12
# endpoints (u_fwd_buffer.u_decoder.poison_q to u_l2_path.net_dout), hold
# -15.0 ps at FF on 15 endpoints (g_fill_info to issue_info_q) and -3.5 ps
# at SS on an l2_din input, clock slew up to 100.8 ps at TT on 6 register
# clock pins, and 190 pins over 0.2 ns of slew at SS, the worst of them the
# scan outputs, whose buffers drive the crossing of a partition on M7 to
# the die edge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set scripts [file dirname [info script]]
source [file join $scripts .. common eco_swaps.tcl]

# Margins on the flow's extraction, for the step to sign-off's
set eco_setup_margin 15.0
set eco_slew_limit   0.19
set eco_hold_margin  4.0
set eco_clock_slew   62.0
set eco_rounds       4

# ----------------------------------------------------------------------------
# Constraints and extraction
# ----------------------------------------------------------------------------

# The flow's constraints on the built tree, as at global route
source [file join $scripts routing.tcl]
source [file join $scripts constraints.tcl]

# The technology LEF has no cut resistance. These are the platform's own
# via values (setRC.tcl), in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_routed.spef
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

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------

# Sign-off holds the port registers' clock arrivals within 50 ps of their
# mean at every corner. In R38, 12 of 1,422 were over at SS, the latest
# u_l2_path.fill_done[3] 107 ps after the mean. Here, at the slow corner, a
# port register more than 35 ps late moves its clock pin to the leaf net of
# the same clock gate whose registers arrive nearest the mean, among those
# whose driver stands within 30 um; one more than 35 ps early gets BUFx4
# delay buffers on its clock pin, counted in this session as the hold
# buffers are below.
# Off since run R39: there the flow's extraction put the port registers'
# mean 80 ps later than sign-off's (806.5 against 726.2 ps at SS), the 172
# delay buffers and 61 moved clock pins left 256 of 1,420 port registers
# over the limit at sign-off (R38: 12), the moves gave one leaf buffer a
# fanout of 50 (limit 32), and the delayed l2_din registers missed hold from
# their input ports by up to 43.5 ps at SS. The section stays for a version
# that takes sign-off's arrivals.
set eco_port_skew 0
set skew_limit    35.0
set skew_distance 30.0
set skew_cell     BUFx4_ASAP7_75t_R
set rehooks {}
set buffers {}
source [file join $scripts clock_procs.tcl]

# The gate (or port) above a clock net, through buffers
proc eco_clock_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "port" }
        if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set registers {}
set sum 0.0
foreach name [port_registers] {
    set inst [$block findInst $name]
    set arrival [clock_arrival $inst]
    if {$arrival eq ""} continue
    dict set registers $name $arrival
    set sum [expr {$sum + $arrival}]
}
set skew_mean [expr {$sum / max(1, [dict size $registers])}]
puts [format "ECO skew: %d port registers, mean clock arrival %.1f ps at the slow corner" \
    [dict size $registers] $skew_mean]

# Leaf nets: clock nets driven by a buffer with a register on them, with
# the arrival at their first register, their root and their driver
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set register ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {$register eq "" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set register [$iterm getInst]
        }
    }
    if {$driver eq "" || $register eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set arrival [clock_arrival $register]
    if {$arrival eq ""} continue
    lassign [[$driver findITerm Y] getAvgXY] found x y
    dict set leaves [$net getName] [list $arrival [eco_clock_root $net] $x $y]
}

set skew_count 0
if {!$eco_port_skew} {
    puts "ECO skew: port register skew is left to the tree (eco_port_skew 0)"
    set registers {}
}
dict for {name arrival} $registers {
    set inst  [$block findInst $name]
    set clock [$inst findITerm CLK]
    if {$arrival > $skew_mean + $skew_limit} {
        set root [eco_clock_root [$clock getNet]]
        lassign [$clock getAvgXY] found px py
        set best ""
        set best_gap ""
        dict for {leaf data} $leaves {
            lassign $data leaf_arrival leaf_root x y
            if {$leaf_root ne $root || $leaf eq [[$clock getNet] getName]} continue
            set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
            if {$distance > $skew_distance} continue
            set gap [expr {abs($leaf_arrival - $skew_mean)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $leaf
                set best_gap $gap
            }
        }
        if {$best eq "" || $best_gap >= $arrival - $skew_mean} {
            puts [format "ECO skew: %s %.1f ps late, no earlier leaf of %s within %.0f um, left as it is" \
                $name [expr {$arrival - $skew_mean}] $root $skew_distance]
            continue
        }
        set old [[$clock getNet] getName]
        $clock disconnect
        $clock connect [$block findNet $best]
        lappend rehooks [list $name CLK $old $best]
        puts [format "ECO skew: %s %.1f ps late, clock pin to %s (%.1f ps from the mean)" \
            $name [expr {$arrival - $skew_mean}] $best $best_gap]
    } elseif {$arrival < $skew_mean - $skew_limit} {
        set pin [get_pins $name/CLK]
        lassign [$clock getAvgXY] found x y
        set chain 0
        while {$chain < 4 && [clock_arrival $inst] < $skew_mean - 20.0} {
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $skew_cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_skew_count_${skew_count}_$chain -net_name eco_skew_count_net_${skew_count}_$chain
            incr chain
        }
        puts [format "ECO skew: %s %.1f ps early, %d delay buffers, then %.1f ps" $name \
            [expr {$skew_mean - $arrival}] $chain [expr {[clock_arrival $inst] - $skew_mean}]]
        if {$chain} {
            lappend buffers [list skew [[$clock getNet] getName] $skew_cell [ord::dbu_to_microns $x] \
                [ord::dbu_to_microns $y] $chain [list $name/CLK]]
            incr skew_count
        }
    }
}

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

eco_report "after swaps"
report_check_types -max_slew -violators -digits 3 > $::env(REPORTS_DIR)/eco_slew_after.rpt

# ----------------------------------------------------------------------------
# Slew: repeaters and stronger port drivers
# ----------------------------------------------------------------------------

# Slow input pins and slow output ports, by net. Clock nets are taken
# below.
set slow_nets {}
proc eco_slow {object limit} {
    set slew [get_property $object slew_max]
    return [expr {$slew ne "" && $slew ne "INF" && $slew > $limit * 1000.0}]
}
set slow_objects {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [eco_slow $pin $eco_slew_limit]} {
        lappend slow_objects $pin
    }
}
set slow_ports {}
foreach port [get_ports -filter "direction==output"] {
    if {[eco_slow $port $eco_slew_limit]} {
        lappend slow_objects $port
        lappend slow_ports [get_full_name $port]
    }
}
foreach object $slow_objects {
    if {[get_full_name $object] in $slow_ports} {
        set bterm [$block findBTerm [get_full_name $object]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            puts "ECO slew: port [get_full_name $object] has no net, left as it is"
            continue
        }
        set net [get_nets -quiet [[$bterm getNet] getName]]
    } else {
        set net [get_nets -quiet -of_objects $object]
    }
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    dict lappend slow_nets [get_full_name $net] [get_full_name $object]
}

# A net that reaches a port, or whose every load is slow, has a driver too
# weak for its wire: a buffer driver is raised to the next stronger buffer
# of its flavour, which stays where it is (legalization moves it at most a
# few sites). Otherwise a BUFx4 half way from the driver to the centre of
# the slow loads takes those loads, as a repeater.
set stronger_buffers {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
set resizes {}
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
    incr loads [llength [$net getBTerms]]
    if {$driver eq ""} {
        puts "ECO slew: net $name has no cell driver, left as it is"
        continue
    }
    set master [[$driver getInst] getMaster]
    if {[llength [$net getBTerms]] || [llength $slow] >= $loads} {
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
            puts "ECO slew: net $name is driven by [$master getName], not a buffer, left as it is"
            continue
        }
        set index [lsearch $stronger_buffers $size]
        if {$index < 0 || $index + 2 >= [llength $stronger_buffers]} {
            puts "ECO slew: net $name is driven by [$master getName], left as it is"
            continue
        }
        # Two steps up: one step (x4 to x6f) leaves a crossing on M7 over
        # 0.2 ns.
        set new [lindex $stronger_buffers [expr {$index + 2}]]_ASAP7_75t_$flavour
        if {[[ord::get_db] findMaster $new] eq "NULL"} {
            puts "ECO slew: no $new for net $name, left as it is"
            continue
        }
        lappend resizes [list [[$driver getInst] getName] [$master getName] $new]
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
    lappend buffers [list slew $name BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] 1 $slow]
}

# Clock slew on a clock net: a repeater of the driver's own kind, half way
# from the driver to the centre of the slow loads, takes those loads (as
# in the partition, run R36).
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
    lappend buffers [list clock $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] 1 $slow]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# An endpoint still short at either corner, with setup to spare at the slow
# one, gets BUFx2 cells in series beside it. Their number is found here: the
# buffers are inserted in this session, one at a time, until the endpoint
# meets the margin at both corners or would leave less setup than the floor.
# This session's database is not written, so its insertions serve only to
# count; the new nets have no extracted wire, which is near enough beside
# the endpoint.
set hold_setup_floor 40.0
set hold_max_chain   4
set hold_cell        BUFx2_ASAP7_75t_R

proc eco_endpoint_slack {pin kind corner} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $pin] 0]
    if {$path in {"" NULL}} {
        return ""
    }
    return [get_property $path slack]
}

# The endpoints are taken first: a later find_timing_paths frees the paths
# of the one before. Partition pins and ports are endpoints too.
set hold_pins {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 300 \
            -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        if {$path in {"" NULL}} {
            continue
        }
        set pin [get_property $path endpoint]
        if {$pin in {"" NULL}} {
            continue
        }
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            puts "ECO hold: port $name is left to its external budget"
            continue
        }
        if {$name ni $hold_pins} {
            lappend hold_pins $name
        }
    }
}
set hold_count 0
foreach name $hold_pins {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        puts "ECO hold: $name has no net, left as it is"
        continue
    }
    set net_name [get_full_name $net]
    if {[dict exists $slow_nets $net_name] || [dict exists $clock_nets $net_name]} {
        puts "ECO hold: $name is on a net that gets a slew repair, left as it is"
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set chain 0
    while {$chain < $hold_max_chain} {
        set hold [expr {min([eco_endpoint_slack $pin min fast], [eco_endpoint_slack $pin min slow])}]
        set setup [eco_endpoint_slack $pin max slow]
        if {$hold >= $eco_hold_margin} {
            break
        }
        if {$setup eq "" || $setup eq "INF" || $setup < $hold_setup_floor} {
            puts "ECO hold: $name has [format %s $setup] ps of setup after $chain buffers, no more"
            break
        }
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $hold_cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_count_${hold_count}_$chain -net_name eco_count_net_${hold_count}_$chain
        incr chain
    }
    set hold [expr {min([eco_endpoint_slack $pin min fast], [eco_endpoint_slack $pin min slow])}]
    set setup [eco_endpoint_slack $pin max slow]
    # A buffer that would leave the setup below the floor is taken out of
    # the count.
    if {$chain > 0 && $setup ne "" && $setup ne "INF" && $setup < $hold_setup_floor - 20.0} {
        incr chain -1
    }
    puts [format "ECO hold: %s, %d buffers, then hold %.1f ps, setup %s ps" $name $chain $hold $setup]
    if {$chain > 0} {
        lappend buffers [list hold $net_name $hold_cell [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] $chain [list $name]]
        incr hold_count
    }
}
eco_report "after counting hold buffers"

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

set list [open $::env(RESULTS_DIR)/eco_buffers.txt w]
foreach buffer $buffers {
    puts $list $buffer
}
close $list
puts "ECO buffers: [llength $buffers] insertions ($::env(RESULTS_DIR)/eco_buffers.txt)"

set list [open $::env(RESULTS_DIR)/eco_rehooks.txt w]
foreach rehook $rehooks {
    puts $list $rehook
}
close $list
puts "ECO rehooks: [llength $rehooks] clock pins ($::env(RESULTS_DIR)/eco_rehooks.txt)"

set list [open $::env(RESULTS_DIR)/eco_resizes.txt w]
foreach resize $resizes {
    puts $list $resize
}
close $list
puts "ECO resizes: [llength $resizes] port drivers ($::env(RESULTS_DIR)/eco_resizes.txt)"

eco_write_swaps $::env(RESULTS_DIR)/eco_swaps.txt
