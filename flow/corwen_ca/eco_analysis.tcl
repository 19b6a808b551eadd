# ============================================================================
# eco_analysis.tcl : swaps, buffers and resizes from an extraction of the
# routed top
# ============================================================================

# Run apart from the ECO's own session (eco.tcl in the fill stage for
# round 1, eco_round.tcl for later rounds), because extract_parasitics
# drops the routed wires' patches from the database that it reads. It
# writes six lists to the results folder, eco_rN_*.txt for round N, which
# eco_apply.tcl applies to the routed database:
#   eco_swaps.txt     threshold-voltage swaps, no wire changes;
#   eco_buffers.txt   buffers inserted and routed (slew and clock repeaters,
#                     clock delay buffers, hold buffers);
#   eco_resizes.txt   drivers raised to a stronger buffer, and hold buffers
#                     on late paths made plain buffers;
#   eco_clones.txt    copies of clock leaf drivers for late port registers
#                     (none are written now);
#   eco_ties.txt      tie cells moved to their load;
#   eco_rehooks.txt   late port registers' clock pins moved to another
#                     leaf net of their gate.
# The sections run in this order, each in this session on what the ones
# before left: clock leaf swaps, clock repeaters, port register skew, hold
# buffers on late paths, setup swaps, the partitions' clock swaps and
# delays, slew swaps, slew repeaters and resizes (listed, not inserted
# here), hold buffers.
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
# ECO_ANALYSIS_ODB names another database of the results folder, to try the
# analysis on an earlier stage; the ECO itself reads the routed one.
# ECO_ROUND (1 unless set) names the round: round 1 runs in the fill stage
# on the detailed route's database; round N > 1 runs in a session of its
# own (eco_round.tcl) and reads the database that round N - 1 left, routed
# and filled, 5_route_eco<N-1>.odb. The lists it writes are eco_rN_*.txt.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {[info exists ::env(ECO_ANALYSIS_ODB)] && $::env(ECO_ANALYSIS_ODB) ne ""} {
    load_design $::env(ECO_ANALYSIS_ODB) 5_1_grt.sdc
} elseif {$eco_round > 1} {
    load_design 5_route_eco[expr {$eco_round - 1}].odb 5_1_grt.sdc
} else {
    load_design 5_2_route.odb 5_1_grt.sdc
}
puts "ECO analysis, round $eco_round"

set block [ord::get_db_block]
set scripts [file dirname [info script]]
source [file join $scripts .. common eco_swaps.tcl]

# Margins on the flow's extraction, for the step to sign-off's. With 4 ps
# of hold margin, R47 left hold at -3.0 ps (TT) and -7.6 ps (FF) on the
# skid_q to l2_dout paths at sign-off; the margin is 10 ps since.
set eco_setup_margin 15.0
set eco_slew_limit   0.19
set eco_hold_margin  10.0
set eco_clock_slew   62.0
set eco_rounds       4

# ----------------------------------------------------------------------------
# Constraints and extraction
# ----------------------------------------------------------------------------

source [file join $scripts routing.tcl]

# The technology LEF has no cut resistance. These are the platform's own
# via values (setRC.tcl), in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {[info exists ::env(ECO_ANALYSIS_ODB)] && $::env(ECO_ANALYSIS_ODB) ne ""} {
    # A trial on an unrouted stage: the placement estimate. Only the
    # sections before the hold count run there; insert_buffer then stops
    # with EST-0104.
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_r${eco_round}_routed.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The flow's constraints on the built tree, as at global route. They are
# read once the parasitics are in, because the SDC chooses the port budgets'
# reference register, the one nearest the mean clock arrival, as it is
# read: up to R46 it was read before the extraction and chose that register
# on cell delays alone. The parasitics are read again after the SDC's loads.
source [file join $scripts constraints.tcl]
if {[info exists ::env(ECO_ANALYSIS_ODB)] && $::env(ECO_ANALYSIS_ODB) ne ""} {
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
puts "ECO: port budgets' reference registers [array get ::clock_arrival::chosen]"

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
# Clock slew: repeaters
# ----------------------------------------------------------------------------

# Clock slew on a clock net: a repeater of the driver's own kind, half way
# from the driver to the centre of the slow loads, takes those loads (as
# in the partition, run R36).
# Register clock pins count too when their slew passes the data limit: in
# R47 a leaf net of clkbuf_leaf_60_top_clk_regs, whose registers lie within
# 25 um of it, was routed round the congestion above the east SRAM with
# 75 fF of wire, and its clock pins saw 0.59 ns at sign-off, which the
# swap of its driver to SLVT could not mend. The repeater's insertion
# routes the net again.
# A register clock pin over the clock limit whose leaf driver is SLVT
# already counts as well: R49 left 7 pins from 88 to 143 ps at SS on four
# leaf nets with SLVT drivers (u_l2_path.g_fill[0].slot_q[112], skid_bank_q,
# din_data_q), 135.7 ps at TT at sign-off.
# The repeaters are inserted in this session, ahead of the sections that
# judge setup and hold, which then see the clock that they give; R49's
# round 1 had listed its repeater without timing it, and the capture clock
# of land_entry_q came 175 ps earlier than it had judged. The new nets have
# no extracted wire, and the net that the repeater leaves to its driver
# loses its own; each is short beside the old detour.
set buffers {}
set clock_nets {}
foreach pin [concat [get_pins -hierarchical */A] [get_pins -hierarchical */CLK]] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        continue
    }
    if {$slew <= $eco_slew_limit * 1000.0} {
        if {$slew <= $eco_clock_slew || ![string match */CLK [get_full_name $pin]]} {
            continue
        }
        set leaf_driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$leaf_driver eq "" || ![string match *_SL [get_property [get_cells -of_objects $leaf_driver] ref_name]]} {
            continue
        }
    }
    dict lappend clock_nets [get_full_name $net] [get_full_name $pin]
}
set clock_count 0
set clock_repeater_loads 12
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
    lassign [$driver getAvgXY] found dx dy
    set master [[[$driver getInst] getMaster] getName]
    # At most clock_repeater_loads slow inputs to a repeater, in groups
    # along x: R51's round 2 gave one repeater the 35 registers of
    # clknet_leaf_5_u_l2_path.net_out_clk, over sign-off's fanout limit of
    # 32, and they saw 111 ps of clock slew at TT.
    set placed {}
    foreach pin_name $slow {
        lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found px py
        lappend placed [list $pin_name $px $py]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {int(ceil([llength $placed] / double($clock_repeater_loads)))}]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set cx 0
        set cy 0
        set loads {}
        set names {}
        foreach member $group {
            lassign $member pin_name px py
            lappend loads [get_pins $pin_name]
            lappend names $pin_name
            incr cx $px
            incr cy $py
        }
        set x [expr {($dx + $cx / [llength $group]) / 2}]
        set y [expr {($dy + $cy / [llength $group]) / 2}]
        puts "ECO clock slew: net $name, [llength $group] of [llength $slow] slow inputs to a $master repeater"
        lappend buffers [list clock $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] 1 $names]
        insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads -buffer_cell $master \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_count_clock_$clock_count -net_name eco_count_clock_net_$clock_count
        incr clock_count
    }
}
eco_report "after clock repeaters"

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------

# Sign-off holds the port registers' clock arrivals within 50 ps of the
# mean over all the clock's registers, at every corner, each register taken
# midway between its early and late arrival. This section takes them the
# same way (signoff_arrivals, clock_procs.tcl) on this session's extraction,
# at the slow and the fast corner.
#
# History: R39's version judged the port registers against their own mean
# of late arrivals (806.5 ps at SS against sign-off's 726.2 ps over all
# registers), and its 172 delay buffers and 61 moved clock pins left 256 of
# 1,420 over the limit at sign-off, with a leaf fanout of 50. Without it
# (R40) 178 were over, late by up to 89 ps, although the tree's balance had
# held them within 23 ps of the mean on the placement estimate: the routed
# leaf nets came out slower than estimated.
#
# A leaf whose port registers are late gets a copy of its driver beside
# them, fed from the net above the leaf (or one level higher, below the
# same clock gate, if that is not early enough), and those registers move
# to it. A port register that is early gets delay buffers at its clock pin.
# Both are judged in this session; the new nets have no extracted wire, so
# the targets keep a margin for it.
#
# Off after run R43, where this section, judged with no wire on the copies'
# new nets, took the port registers over the limit from 175 to 396 at SS
# (u_l2_path.din_data_q registers 115 ps late: the copies' feeds from the
# net above reach across the gate's whole branch), and the l2_din inputs
# missed hold by 64 ps. The section stays for a version that extracts or
# estimates the new wires before it judges them.
#
# Early port registers are delayed again since R50 (eco_port_skew_early):
# the buffers go at a clock pin, with no wire of their own worth timing.
# Where every port register below a clock gate is early, the delay goes at
# the gate's clock pin, which moves its whole branch: R47 and R49 left the
# port registers below u_l2_path.g_probe_bank[3].g_slot[0].u_cg_slot about
# 109 ps early at SS (65 ps at FF), with the rest of that branch, so that
# buffers at the registers alone would have moved the paths between them.
# Only port registers that are still early after their gate's delay get
# buffers of their own, up to six. A gate is delayed only with at least
# eight early port registers below it.
set eco_port_skew       0
set eco_port_skew_early 1
set skew_gate_cell      BUFx12_ASAP7_75t_R
set skew_gate_chain     6
set skew_gate_ports     8
set skew_register_chain 6
set skew_limit      35.0
set skew_target     15.0
set skew_cell       BUFx4_ASAP7_75t_R
set skew_max_levels 3
set rehooks {}
set clones  {}
source [file join $scripts clock_procs.tcl]

set skew_arrivals [signoff_arrivals clk]
set skew_means    [dict get $skew_arrivals mean]
foreach corner {slow fast} {
    if {![dict exists $skew_means $corner]} {
        error "eco_analysis: no mean clock arrival at the $corner corner"
    }
}

# Offsets of a register from the means, {slow fast} in ps, as the timer now
# has them
proc skew_offsets {name} {
    sta::worst_slack_cmd max
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq ""} { return "" }
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk]} { return "" }
    set offsets {}
    foreach corner {slow fast} {
        if {![dict exists $times clk $corner]} { return "" }
        lappend offsets [expr {[dict get $times clk $corner] * 1e12 - [dict get $::skew_means $corner]}]
    }
    return $offsets
}

# The database name of a register, escaped for get_pins
proc skew_sta_name {inst} {
    return [$inst getName]
}

# Port registers by leaf net, with their offsets
set skew_leaves [dict create]
set skew_port_count 0
set skew_over 0
foreach name [port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![dict exists $skew_arrivals pins $name]} continue
    set offsets {}
    foreach corner {slow fast} {
        lappend offsets [expr {[dict get $skew_arrivals pins $name $corner] - [dict get $skew_means $corner]}]
    }
    incr skew_port_count
    if {abs([lindex $offsets 0]) > 50.0 || abs([lindex $offsets 1]) > 50.0} { incr skew_over }
    dict lappend skew_leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $offsets]
}
puts [format "ECO skew: %d port registers, %d over 50 ps; mean arrival %.1f ps (slow), %.1f ps (fast)" \
    $skew_port_count $skew_over [dict get $skew_means slow] [dict get $skew_means fast]]
set early_leaves $skew_leaves
if {!$eco_port_skew} {
    puts "ECO skew: late port registers are left to the tree (eco_port_skew 0)"
    set skew_leaves {}
}
if {!$eco_port_skew_early} {
    puts "ECO skew: early port registers are left to the tree (eco_port_skew_early 0)"
    set early_leaves {}
}

# The nets above a leaf net, through buffers, up to the clock gate's output
proc skew_upper_nets {net} {
    set nets {}
    while {[llength $nets] < $::skew_max_levels} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend nets $net
    }
    return $nets
}

set clone_count 0
set skew_count 0
dict for {leaf members} $skew_leaves {
    set late {}
    set late_worst 0.0
    foreach member $members {
        lassign $member inst offsets
        if {[tcl::mathfunc::max {*}$offsets] > $skew_limit} {
            lappend late $inst
            set late_worst [expr {max($late_worst, [tcl::mathfunc::max {*}$offsets])}]
        }
    }
    if {![llength $late]} continue
    set leaf_net [$block findNet $leaf]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "ECO skew: leaf $leaf has no buffer driver, [llength $late] late port registers left"
        continue
    }
    set uppers [skew_upper_nets $leaf_net]
    if {![llength $uppers]} {
        puts "ECO skew: leaf $leaf has no buffered net above it, [llength $late] late port registers left"
        continue
    }
    # Beside the late registers
    set cx 0
    set cy 0
    foreach inst $late {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        incr cx $x
        incr cy $y
    }
    set cx [expr {$cx / [llength $late]}]
    set cy [expr {$cy / [llength $late]}]
    set master [$driver getMaster]
    set clone [odb::dbInst_create $block $master "eco_r${::eco_round}_clkclone_$clone_count"]
    set clone_net [odb::dbNet_create $block "eco_r${::eco_round}_clkclone_net_$clone_count"]
    $clone_net setSigType CLOCK
    [$clone findITerm Y] connect $clone_net
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    foreach inst $late {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $clone_net
    }
    # Each level up is tried; the one that leaves the registers nearest the
    # mean is kept (a first version took the first level within the target,
    # else the highest, and put u_l2_path.out_clk's registers 51 ps early).
    set chosen ""
    set chosen_cost ""
    foreach upper $uppers {
        set feed [$clone findITerm A]
        if {[$feed getNet] ne "NULL"} { $feed disconnect }
        $feed connect $upper
        set level_worst -1e9
        set level_least 1e9
        foreach inst $late {
            set offsets [skew_offsets [skew_sta_name $inst]]
            if {$offsets eq ""} continue
            set level_worst [expr {max($level_worst, [tcl::mathfunc::max {*}$offsets])}]
            set level_least [expr {min($level_least, [tcl::mathfunc::min {*}$offsets])}]
        }
        set cost [expr {max($level_worst - $skew_target, -$skew_target - $level_least)}]
        if {$chosen eq "" || $cost < $chosen_cost} {
            set chosen $upper
            set chosen_cost $cost
            set worst $level_worst
            set least $level_least
        }
        if {$level_worst <= $skew_target} break
    }
    set feed [$clone findITerm A]
    $feed disconnect
    # No level that brings them nearer the mean: the copy is taken back.
    if {$chosen_cost >= $late_worst - $skew_target} {
        foreach inst $late {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        odb::dbInst_destroy $clone
        odb::dbNet_destroy $clone_net
        puts [format "ECO skew: leaf %s, %d late port registers (worst %+.1f ps), no level above brings them nearer the mean" \
            $leaf [llength $late] $late_worst]
        continue
    }
    $feed connect $chosen
    set names {}
    foreach inst $late { lappend names [$inst getName] }
    lappend clones [list [$clone getName] [$master getName] [$chosen getName] \
        [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [$clone_net getName] $leaf $names]
    puts [format "ECO skew: leaf %s, %d late port registers to a copy of %s fed from %s, then %+.1f to %+.1f ps" \
        $leaf [llength $late] [$driver getName] [$chosen getName] $least $worst]
    incr clone_count
}

# Late port registers: the clock pin to another leaf net of the same gate.
# R49 left 21 port registers late at SS, by up to 85.7 ps: the l2_din
# registers u_l2_path.din_data_q[235..273] at +59 to +62 ps on the leaves of
# u_cg_din's branch beside the east buffer SRAM, three net_dout registers,
# credit_in_q, stage_data_q[26] and a fill slot. A late port register moves
# to the leaf of its gate, within skew_rehook_reach of it, whose registers
# arrive nearest the mean, if that brings it within skew_rehook_target,
# judged in this session; otherwise it stays. Both leaf nets lose their
# extracted wire here, which reads the register early by the leaf's own wire
# delay; the target keeps 25 ps from the limit for it. A leaf takes at most
# two registers, within 25 um: R51's round 1 moved 60 registers up to 50 um,
# 38 of them onto clknet_leaf_5_u_l2_path.net_out_clk, and in its round 2
# 35 registers of that leaf were over the clock slew limit. Copies of leaf
# drivers (eco_port_skew) stay off, for the reason above.
set eco_port_skew_rehook 1
set skew_rehook_reach    25.0
set skew_rehook_tries    4
set skew_rehook_target   25.0
set skew_rehook_per_leaf 2

set rehook_count 0
set rehook_added [dict create]
if {$eco_port_skew_rehook} {
    # Every leaf net below a clock gate, with its driver and its registers'
    # mean offset at the slow corner
    set leaf_gate [dict create]
    set leaf_offsets [dict create]
    set leaf_place [dict create]
    foreach inst [$block getInsts] {
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![dict exists $skew_arrivals pins $name slow]} continue
        set leaf [[$clk getNet] getName]
        if {![dict exists $leaf_gate $leaf]} {
            set driver ""
            foreach iterm [[$clk getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            dict set leaf_gate $leaf [clock_gate_of $inst]
            lassign [$driver getAvgXY] found x y
            dict set leaf_place $leaf [list $x $y]
        }
        dict lappend leaf_offsets $leaf [expr {[dict get $skew_arrivals pins $name slow] - [dict get $skew_means slow]}]
    }
    dict for {leaf members} $early_leaves {
        foreach member $members {
            lassign $member inst offsets
            if {[tcl::mathfunc::max {*}$offsets] <= $skew_limit} continue
            set name [skew_sta_name $inst]
            set clk [$inst findITerm CLK]
            set home [$clk getNet]
            # A register that this session's clock repeater took is left:
            # its net does not exist yet where the rehooks are applied.
            if {[string match eco_count_* [$home getName]]} continue
            if {![dict exists $leaf_gate [$home getName]]} continue
            set gate [dict get $leaf_gate [$home getName]]
            lassign [$clk getAvgXY] found rx ry
            # Candidates: leaves of the same gate within reach, nearest the
            # mean first
            set candidates {}
            dict for {other place} $leaf_place {
                if {$other eq [$home getName] || [dict get $leaf_gate $other] ne $gate} continue
                if {[dict exists $rehook_added $other] && [dict get $rehook_added $other] >= $skew_rehook_per_leaf} continue
                lassign $place lx ly
                set reach [expr {(abs($lx - $rx) + abs($ly - $ry)) / 1000.0}]
                if {$reach > $skew_rehook_reach} continue
                set values [dict get $leaf_offsets $other]
                set total 0.0
                foreach value $values { set total [expr {$total + $value}] }
                set mean [expr {$total / [llength $values]}]
                lappend candidates [list $other [expr {abs($mean)}] $mean $reach]
            }
            set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$skew_rehook_tries - 1}]]
            set moved ""
            foreach candidate $candidates {
                lassign $candidate other - mean reach
                set net [$block findNet $other]
                $clk disconnect
                $clk connect $net
                set after [skew_offsets $name]
                if {$after ne "" && [tcl::mathfunc::max {*}$after] <= $skew_rehook_target \
                        && [tcl::mathfunc::min {*}$after] >= -$skew_limit} {
                    set moved $candidate
                    break
                }
                $clk disconnect
                $clk connect $home
            }
            if {$moved eq ""} {
                puts [format "ECO skew: %s late (%s ps), no leaf of %s within %.0f um brings it within the target" \
                    [$inst getName] $offsets $gate $skew_rehook_reach]
                continue
            }
            lappend rehooks [list [$inst getName] CLK [$home getName] [lindex $moved 0]]
            dict incr rehook_added [lindex $moved 0]
            incr rehook_count
            puts [format "ECO skew: %s late (%s ps) to leaf %s (%.1f um, mean %+.1f ps), then %s ps" \
                [$inst getName] $offsets [lindex $moved 0] [lindex $moved 3] [lindex $moved 2] [skew_offsets $name]]
        }
    }
}
puts "ECO skew: $rehook_count late port registers to another leaf"

# Early branches: delay buffers at the clock pin of a gate whose port
# registers are all early, as many as bring its earliest port register to
# the target without taking its latest past the limit. A gate's delay moves
# every register below it by about as much, so the earliest and the latest
# port register are read again after each buffer.
set gate_members [dict create]
dict for {leaf members} $early_leaves {
    foreach member $members {
        dict lappend gate_members [clock_gate_of [lindex $member 0]] $member
    }
}
set gate_count 0
dict for {gate members} $gate_members {
    if {$gate eq "port"} continue
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL" || ![string match ICG* [[$gate_inst getMaster] getName]]} continue
    set earliest ""
    set latest ""
    foreach member $members {
        lassign $member inst offsets
        if {$earliest eq "" || [tcl::mathfunc::min {*}$offsets] < [tcl::mathfunc::min {*}[lindex $earliest 1]]} {
            set earliest $member
        }
        if {$latest eq "" || [tcl::mathfunc::max {*}$offsets] > [tcl::mathfunc::max {*}[lindex $latest 1]]} {
            set latest $member
        }
    }
    if {[tcl::mathfunc::min {*}[lindex $earliest 1]] >= -$skew_limit} continue
    # A gate with few port registers below it keeps its branch: in R50's
    # trial the gate of u_l2_path.g_probe_bank[3].g_slot[0], with one port
    # register (the scan chain's last before scan_out[7]), took four buffers,
    # and its branch's inputs from u_bank3 then missed hold by 67 ps.
    set early_count 0
    foreach member $members {
        if {[tcl::mathfunc::min {*}[lindex $member 1]] < -$skew_limit} { incr early_count }
    }
    if {$early_count < $skew_gate_ports} continue
    set early_name [skew_sta_name [lindex $earliest 0]]
    set late_name [skew_sta_name [lindex $latest 0]]
    set clk_iterm [$gate_inst findITerm CLK]
    set pin [get_pins "[$gate_inst getName]/CLK"]
    lassign [$clk_iterm getAvgXY] found x y
    set net_name [[$clk_iterm getNet] getName]
    set step 0.0
    set chain 0
    while {$chain < $skew_gate_chain} {
        set early_offsets [skew_offsets $early_name]
        set late_offsets [skew_offsets $late_name]
        if {$early_offsets eq "" || $late_offsets eq ""} break
        if {[tcl::mathfunc::min {*}$early_offsets] >= -$skew_target} break
        # The next buffer may not take the latest one past the limit.
        if {[tcl::mathfunc::max {*}$late_offsets] + $step > $skew_limit} break
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $skew_gate_cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_skew_gate_${gate_count}_$chain -net_name eco_skew_gate_net_${gate_count}_$chain
        set after [skew_offsets $early_name]
        set step [expr {max($step, [lindex $after 0] - [lindex $early_offsets 0])}]
        incr chain
    }
    puts [format "ECO skew: gate %s, %d port registers from %+.1f to %+.1f ps (slow), %d delay buffers at its clock pin, then %s to %s ps" \
        $gate [llength $members] [lindex $earliest 1 0] [lindex $latest 1 0] $chain \
        [skew_offsets $early_name] [skew_offsets $late_name]]
    if {$chain} {
        lappend buffers [list skew $net_name $skew_gate_cell [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] $chain [list "[$gate_inst getName]/CLK"]]
        incr gate_count
    }
}

# Early port registers: delay buffers at the clock pin
dict for {leaf members} $early_leaves {
    foreach member $members {
        lassign $member inst offsets
        if {[tcl::mathfunc::min {*}$offsets] >= -$skew_limit} continue
        set name [skew_sta_name $inst]
        set pin [get_pins $name/CLK]
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        set net_name [[[$inst findITerm CLK] getNet] getName]
        set chain 0
        while {$chain < $skew_register_chain} {
            set offsets [skew_offsets $name]
            if {$offsets eq "" || [tcl::mathfunc::min {*}$offsets] >= -$skew_target} break
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $skew_cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_skew_count_${skew_count}_$chain -net_name eco_skew_count_net_${skew_count}_$chain
            incr chain
        }
        set offsets [skew_offsets $name]
        puts [format "ECO skew: %s early, %d delay buffers, then %s ps" [$inst getName] $chain $offsets]
        if {$chain} {
            lappend buffers [list skew $net_name $skew_cell [ord::dbu_to_microns $x] \
                [ord::dbu_to_microns $y] $chain [list $name/CLK]]
            incr skew_count
        }
    }
}
puts "ECO skew: $clone_count leaf copies, $rehook_count registers to another leaf, $gate_count gates and $skew_count registers delayed"
set skew_after [signoff_arrivals clk]
set skew_over_after 0
foreach name [port_registers] {
    if {![dict exists $skew_after pins $name]} continue
    foreach corner {slow fast} {
        if {abs([dict get $skew_after pins $name $corner] - [dict get $skew_after mean $corner]) > 50.0} {
            incr skew_over_after
            break
        }
    }
}
puts "ECO skew: $skew_over_after port registers over 50 ps after the delays"

# ----------------------------------------------------------------------------
# Late paths through hold buffers
# ----------------------------------------------------------------------------

# In R49, round 1's clock repeater on a leaf net that global route had
# detoured (clknet_leaf_60_top_clk_regs, 0.59 ns of slew in R47) took the
# u_fwd_buffer.land_entry_q registers' clock about 175 ps earlier. Their
# paths from in_txn_q carried nine hold buffers, which global route's
# repair had inserted while that clock was late, and setup missed by
# 158.4 ps at SS with 97 ps of hold left at FF. On a path that misses the
# setup margin, the hold buffer of the largest delay becomes the plain
# buffer of its width and flavour (HB4xp67 to BUFx4, HB3xp67 to BUFx3,
# HB2xp67 to BUFx2), one at a time, as long as the endpoint keeps the hold
# margin at both corners and the worst hold of the design gets no worse; a
# change that breaks either is undone. Each is exact here, since the cell
# keeps its place and its nets their wires, and the routed database takes
# it as a resize (eco_apply.tcl), whose two nets are routed again. A trial
# that took the buffers out instead (R50's first) stopped the ECO's global
# route (GRT-0703) at the fourth removal. A buffer counts as a hold buffer
# by its name (hold*, from the flow's repair, or eco_*_hold_*, from an
# earlier round).
set resizes {}
set ::eco_no_swap [dict create]
set hold_resize_limit 12
set hold_resize_count 0
array set hold_plain {HB4xp67 BUFx4 HB3xp67 BUFx3 HB2xp67 BUFx2}

proc eco_endpoint_slack {pin kind corner} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $pin] 0]
    if {$path in {"" NULL}} {
        return ""
    }
    return [get_property $path slack]
}

proc eco_endpoint_object {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    return [get_ports $name]
}

proc eco_worst_hold {} {
    return [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]
}

# The plain buffer that a hold buffer becomes, or ""
proc eco_hold_fast_master {inst} {
    set name [$inst getName]
    if {![string match hold* $name] && ![string match eco_*_hold_* $name]} {
        return ""
    }
    if {![regexp {^(HB[0-9]xp67)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
        return ""
    }
    if {![info exists ::hold_plain($size)]} {
        return ""
    }
    set new $::hold_plain($size)_ASAP7_75t_$flavour
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        return ""
    }
    return $new
}

set late_endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    lappend late_endpoints [get_full_name [get_property $path endpoint]]
}
set refused {}
foreach name $late_endpoints {
    set endpoint [eco_endpoint_object $name]
    set taken 0
    while {$taken < $hold_resize_limit} {
        set setup [eco_endpoint_slack $endpoint max slow]
        if {$setup eq "" || $setup eq "INF" || $setup >= $eco_setup_margin} break
        set path [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0]
        if {$path in {"" NULL}} break
        # The hold buffer of the largest delay on the path
        set best ""
        set best_delay 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {$inst ni {"" NULL} && [$inst getName] ni $refused && [eco_hold_fast_master $inst] ne ""} {
                    set delay [expr {$arrival - $previous}]
                    if {$delay > $best_delay} {
                        set best $inst
                        set best_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        if {$best eq ""} break
        set best_name [$best getName]
        set old [[$best getMaster] getName]
        set new [eco_hold_fast_master $best]
        set hold_before [eco_worst_hold]
        replace_cell [get_cells $best_name] $new
        set hold [expr {min([eco_endpoint_slack $endpoint min fast], [eco_endpoint_slack $endpoint min slow])}]
        set hold_after [eco_worst_hold]
        if {$hold < $eco_hold_margin || $hold_after < min($hold_before, $eco_hold_margin)} {
            replace_cell [get_cells $best_name] $old
            lappend refused $best_name
            puts [format "ECO hold buffer: %s kept on the path to %s (hold would be %.1f ps, worst %.1f ps)" \
                $best_name $name $hold $hold_after]
            continue
        }
        lappend resizes [list $best_name $old $new]
        dict set ::eco_no_swap $best_name 1
        incr taken
        incr hold_resize_count
        puts [format "ECO hold buffer: %s (%.1f ps) to %s on the path to %s, then setup %.1f ps, hold %.1f ps" \
            $best_name $best_delay $new $name [eco_endpoint_slack $endpoint max slow] $hold]
    }
}
puts "ECO hold buffer: $hold_resize_count hold buffers on late paths to plain buffers"
eco_report "after hold buffers on late paths"

# Late paths: every cell on the path to SLVT
proc eco_setup_swaps {label} {
    for {set round 1} {$round <= $::eco_rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
            -endpoint_path_count 1 -slack_max $::eco_setup_margin]
        set changed 0
        foreach inst [eco_path_insts $paths] {
            # A clock gate met on a path (its enable's gating check) stays as
            # it is: in R41 and R46 the skid gate u_l2_path.u_cg_skid went to
            # SLVT here, its registers' clock came earlier, and hold from
            # skid_q to the l2_dout registers missed by 36 ps at SS at
            # sign-off.
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            incr changed [eco_swap $inst SL]
        }
        puts "ECO setup round $round$label: [llength $paths] paths within $::eco_setup_margin ps, $changed cells to SLVT"
        if {!$changed} {
            break
        }
    }
}
eco_setup_swaps ""

# ----------------------------------------------------------------------------
# Late paths into a partition: its clock later
# ----------------------------------------------------------------------------

# A path that still misses at a partition's pin after the swaps, with every
# cell of the top on it SLVT, can only gain from the clocks. In R47 and R50's
# first analysis, u_bank1/out_valid to u_bank3/out_pop missed by 27 to 28 ps
# at SS: u_bank1's clock pin arrives 105 ps after u_bank3's (the tree's delay
# buffer delaybuf_0_clk ahead of u_cg_bank1, and u_cg_bank1's ICGx1 driving
# the pin with 0.18 ns of slew), and the 534 ps of top logic and repeaters
# between them cross the die.

# The clock gate that drives a partition's clk pin through buffers
proc eco_partition_gate {inst} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The launching partition's clock earlier: its clock gate, then the delay
# buffers that the tree put ahead of that gate alone (delaybuf_0_clk ahead
# of u_cg_bank1 in R49, 79 ps at SS), go to SLVT one at a time, while that
# improves the worst setup and leaves the worst hold at both corners no
# lower than the margin or than it was; a swap that fails either is undone,
# exactly, since a swap keeps every wire. Trials that inserted or took out
# buffers at a partition's gate (R50's analysis) left their nets without
# extracted wire when undone, and the analysis read setup 13 ps worse
# after them than before.
set launch_gates {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$inst in {"" NULL} || ![[$inst getMaster] isBlock]} continue
    set gate [eco_partition_gate $inst]
    if {$gate ne "" && [$gate getName] ni $launch_gates} {
        lappend launch_gates [$gate getName]
    }
}
proc eco_launch_swap {inst} {
    set old [[$inst getMaster] getName]
    set setup_before [sta::worst_slack -corner slow -max]
    set hold_before [eco_worst_hold]
    if {![eco_swap $inst SL]} {
        return 0
    }
    set setup_after [sta::worst_slack -corner slow -max]
    set hold_after [eco_worst_hold]
    if {$setup_after <= $setup_before + 1.0 || $hold_after < min($hold_before, $::eco_hold_margin)} {
        replace_cell [get_cells [$inst getName]] $old
        dict unset ::eco_swaps [$inst getName]
        puts [format "ECO partition clock: %s to SLVT would give setup %.1f ps and hold %.1f ps; kept" \
            [$inst getName] $setup_after $hold_after]
        return 0
    }
    puts [format "ECO partition clock: %s to SLVT, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [$inst getName] $setup_before $setup_after $hold_before $hold_after]
    return 1
}
set launch_swaps 0
foreach gate_name $launch_gates {
    set gate [$block findInst $gate_name]
    incr launch_swaps [eco_launch_swap $gate]
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getITerms]] == 2} {
        set delay ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set delay [$iterm getInst] }
        }
        if {$delay eq "" || ![string match delaybuf_* [$delay getName]]} break
        if {![eco_launch_swap $delay]} break
        incr launch_swaps
        set net [[$delay findITerm A] getNet]
    }
}
puts "ECO partition clock: $launch_swaps clock cells to SLVT ahead of launching partitions"

# A launching partition's earlier clock moves the miss to the paths into
# it: in R51's first round, u_cg_bank1 to SLVT took u_bank1/out_valid to
# u_bank3/out_pop from -27.0 to -12.3 ps, and u_bank3/out_valid to
# u_bank1/out_pop, the same crossing the other way, became the worst. The
# two paths share u_bank1's clock, so their slacks add up to what the data
# paths leave (-1.9 ps at SS in R49): the paths that now miss get their
# swaps too, and the delay buffers ahead of the gate are tried again.
if {$launch_swaps} {
    eco_setup_swaps " (after the partitions' clocks)"
    foreach gate_name $launch_gates {
        set net [[[$block findInst $gate_name] findITerm CLK] getNet]
        while {[llength [$net getITerms]] == 2} {
            set delay ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set delay [$iterm getInst] }
            }
            if {$delay eq "" || ![string match delaybuf_* [$delay getName]]} break
            if {[string match *_SL [[$delay getMaster] getName]]} {
                set net [[$delay findITerm A] getNet]
                continue
            }
            if {![eco_launch_swap $delay]} break
            set net [[$delay findITerm A] getNet]
        }
    }
}

# The capturing partition's clock later: BUFx12 cells at its gate's clock
# pin, as many as the miss needs, if the paths that the partition launches
# have the setup to give and the paths into it the hold. The count is
# reckoned from those paths' slack before any is inserted, at 32 ps a
# buffer at SS and 16 ps at FF (the tree's BUFx12 delay buffers take 27 to
# 30 and 14 to 15), so that no trial insertion needs to be taken back.
# Up to five: R55's global route left u_bank0's scan inputs at -147.5 ps,
# beyond the 96 ps of the three that were allowed before.
set capture_cell   BUFx12_ASAP7_75t_R
set capture_slow   32.0
set capture_fast   16.0
set capture_gain   27.0
set capture_chain  5
set capture_hold_floor -20.0
set capture_count 0
set capture_gates [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst in {"" NULL} || ![[$inst getMaster] isBlock]} continue
    set gate [eco_partition_gate $inst]
    if {$gate eq ""} continue
    set slack [get_property $path slack]
    if {![dict exists $capture_gates [$gate getName]] || $slack < [lindex [dict get $capture_gates [$gate getName]] 1]} {
        dict set capture_gates [$gate getName] [list [$inst getName] $slack]
    }
}
proc eco_worst {paths} {
    set worst ""
    foreach path $paths {
        if {$path in {"" NULL}} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
dict for {gate_name entry} $capture_gates {
    lassign $entry partition miss
    set cell [get_cells $partition]
    set launched [eco_worst [find_timing_paths -path_delay max -corner slow -from $cell -group_path_count 1]]
    set hold_slow [eco_worst [find_timing_paths -path_delay min -corner slow -to $cell -group_path_count 1]]
    set hold_fast [eco_worst [find_timing_paths -path_delay min -corner fast -to $cell -group_path_count 1]]
    if {$launched eq "" || $hold_slow eq "" || $hold_fast eq ""} {
        puts "ECO partition clock: no paths from or into $partition, its gate left"
        continue
    }
    set chain [expr {min($capture_chain, int(ceil(-$miss / $capture_gain)))}]
    while {$chain > 0 && ($launched - $chain * $capture_slow < 0.0 \
            || $hold_slow - $chain * $capture_slow < $capture_hold_floor \
            || $hold_fast - $chain * $capture_fast < $capture_hold_floor)} {
        incr chain -1
    }
    puts [format "ECO partition clock: %s misses by %.1f ps; its launches have %.1f ps of setup, its inputs %.1f / %.1f ps of hold: %d buffers at %s/CLK" \
        $partition $miss $launched $hold_slow $hold_fast $chain $gate_name]
    if {!$chain} continue
    set gate [$block findInst $gate_name]
    set clk_iterm [$gate findITerm CLK]
    set pin [get_pins "$gate_name/CLK"]
    lassign [$clk_iterm getAvgXY] found x y
    set net_name [[$clk_iterm getNet] getName]
    for {set link 0} {$link < $chain} {incr link} {
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $capture_cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_count_capture_${capture_count}_$link -net_name eco_count_capture_net_${capture_count}_$link
    }
    lappend buffers [list skew $net_name $capture_cell [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $chain [list "$gate_name/CLK"]]
    incr capture_count
}
puts "ECO partition clock: $capture_count capturing partitions' gates delayed"
eco_report "after the partitions' clock swaps"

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
# The slew property reads no value on an output port here, so the ports are
# also taken from the timer's own report of violators above: R55's round 2
# listed six scan_out ports there (up to 0.2244 ns at SS) and named none of
# them as slow.
set report [open $::env(REPORTS_DIR)/eco_slew_after.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] >= 0 || $name in $slow_ports} continue
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "output"} continue
    lappend slow_objects $port
    lappend slow_ports $name
}
close $report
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
set ties {}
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
    set ports_slow [expr {[llength [lsearch -all -inline -not $slow */*]] > 0}]
    # A net that an input port drives: a repeater at the port takes its slow
    # loads. In R47 and R49 the l2_din and net_din inputs reached hold
    # buffers (hold21343/A on net_din[89] at 0.27 ns) over the wire from
    # the die edge with the port's own drive, which the analysis had left.
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq "" || [$bterm getIoType] ne "INPUT" || $ports_slow} {
            puts "ECO slew: net $name has no cell driver, left as it is"
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            puts "ECO slew: port of net $name has no placed pin, left as it is"
            continue
        }
        puts "ECO slew: net $name, driven by its port, [llength $slow] slow loads to a repeater at the port"
        lappend buffers [list slew $name BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] 1 $slow]
        continue
    }
    set master [[$driver getInst] getMaster]
    # A slow output port far from its driver: a repeater half way from the
    # driver to the port's pin, which takes the port. R55's six slow scan_out
    # ports were driven by BUFx3s beside the partitions, up to 154 um from
    # their pins on the west edge, where a stronger driver leaves the wire's
    # own delay (R49: 0.27 ns behind a BUFx12f over 144 um).
    if {$ports_slow && [llength [$net getBTerms]] == 1} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found px py
        lassign [$driver getAvgXY] - dx dy
        if {$found && [ord::dbu_to_microns [expr {abs($px - $dx) + abs($py - $dy)}]] > 40.0} {
            set x [expr {($px + $dx) / 2}]
            set y [expr {($py + $dy) / 2}]
            puts "ECO slew: net $name reaches the slow port [$bterm getName] [format %.1f [ord::dbu_to_microns [expr {abs($px - $dx) + abs($py - $dy)}]]] um from its driver: a repeater half way"
            lappend buffers [list port $name BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] 1 [list [$bterm getName]]]
            continue
        }
    }
    # A tie cell left behind when its gate was moved: the partition clock
    # gates move beside their partitions' clk pins before the tree
    # (sram_clocks.tcl), and the tie on each gate's SE pin stayed where the
    # placer had put it (R40: u_cg_bank3.u_icg/SE at 0.305 ns). It moves to
    # its load.
    if {[string match TIE* [$master getName]] && $loads == 1 && ![llength [$net getBTerms]]} {
        lassign [[sta::sta_to_db_pin [get_pins [lindex $slow 0]]] getAvgXY] found px py
        lappend ties [list [[$driver getInst] getName] [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
        puts "ECO slew: net $name is driven by the tie [[$driver getInst] getName], which moves to its load"
        continue
    }
    if {[llength [$net getBTerms]] || [llength $slow] >= $loads} {
        set new ""
        if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
            set index [lsearch $stronger_buffers $size]
            # Two steps up: one step (x4 to x6f) leaves a crossing on M7
            # over 0.2 ns.
            if {$index >= 0 && $index + 2 < [llength $stronger_buffers]} {
                set new [lindex $stronger_buffers [expr {$index + 2}]]_ASAP7_75t_$flavour
                if {[[ord::get_db] findMaster $new] eq "NULL"} {
                    set new ""
                }
            }
        }
        if {$new ne ""} {
            lappend resizes [list [[$driver getInst] getName] [$master getName] $new]
            continue
        }
        # No stronger buffer of its outline family: a strong driver whose
        # wire is slow by its own resistance (R49: u_bank3/scan_in[4] at
        # 0.27 ns behind a BUFx12f over 144 um) gets a repeater half way,
        # as below. A slow output port keeps its driver.
        if {$ports_slow} {
            puts "ECO slew: net $name is driven by [$master getName] and reaches a slow port, left as it is"
            continue
        }
        puts "ECO slew: net $name is driven by [$master getName], which cannot be raised: a repeater half way"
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

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# An endpoint still short at either corner, with setup to spare at the slow
# one, gets BUFx2 cells in series beside it. Their number is found here: the
# buffers are inserted in this session, one at a time, until the endpoint
# meets the margin at both corners or would leave less setup than the floor.
# This session's database is not written, so its insertions serve only to
# count; the new nets have no extracted wire, which is near enough beside
# the endpoint. Up to ten buffers: the port registers moved earlier by the
# skew section launch earlier into their scan links, and four left
# u_fwd_buffer.beat_fill/SI at -41.8 ps (fast) on the first trial.
set hold_setup_floor 40.0
set hold_max_chain   10
set hold_cell        BUFx2_ASAP7_75t_R


# The endpoints are taken first: a later find_timing_paths frees the paths
# of the one before. Partition pins and ports are endpoints too.
set hold_pins {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        if {$path in {"" NULL}} {
            continue
        }
        set pin [get_property $path endpoint]
        if {$pin in {"" NULL}} {
            continue
        }
        set name [get_full_name $pin]
        if {$name ni $hold_pins} {
            lappend hold_pins $name
        }
    }
}
# An output port is timed against its budget from the mean clock arrival,
# and an early register with a short path to it misses hold there (R40:
# -36.2 ps at SS on 79 l2_dout ports from u_l2_path skid_q registers, which
# this analysis had left to the outside). Its buffers go ahead of the port's
# own buffer, at that buffer's input, and the slack is read at the port.
proc eco_hold_load_pin {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL" || [$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} {
        return ""
    }
    set driver ""
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return ""
    }
    return [get_pins "[$driver getName]/A"]
}

set hold_count 0
foreach name $hold_pins {
    set load [eco_hold_load_pin $name]
    if {$load eq ""} {
        puts "ECO hold: $name is a port with no port buffer to delay at, left as it is"
        continue
    }
    set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set pin $load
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
        set hold [expr {min([eco_endpoint_slack $endpoint min fast], [eco_endpoint_slack $endpoint min slow])}]
        set setup [eco_endpoint_slack $endpoint max slow]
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
    set hold [expr {min([eco_endpoint_slack $endpoint min fast], [eco_endpoint_slack $endpoint min slow])}]
    set setup [eco_endpoint_slack $endpoint max slow]
    # A buffer that would leave the setup below the floor is taken out of
    # the count.
    if {$chain > 0 && $setup ne "" && $setup ne "INF" && $setup < $hold_setup_floor - 20.0} {
        incr chain -1
    }
    puts [format "ECO hold: %s, %d buffers, then hold %.1f ps, setup %s ps" $name $chain $hold $setup]
    if {$chain > 0} {
        lappend buffers [list hold $net_name $hold_cell [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] $chain [list [get_full_name $pin]]]
        incr hold_count
    }
}
eco_report "after counting hold buffers"

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

set list [open $::env(RESULTS_DIR)/eco_r${eco_round}_buffers.txt w]
foreach buffer $buffers {
    puts $list $buffer
}
close $list
puts "ECO buffers: [llength $buffers] insertions ($::env(RESULTS_DIR)/eco_r${eco_round}_buffers.txt)"

set list [open $::env(RESULTS_DIR)/eco_r${eco_round}_ties.txt w]
foreach tie $ties {
    puts $list $tie
}
close $list
puts "ECO ties: [llength $ties] tie cells to move to their loads ($::env(RESULTS_DIR)/eco_r${eco_round}_ties.txt)"

set list [open $::env(RESULTS_DIR)/eco_r${eco_round}_clones.txt w]
foreach clone $clones {
    puts $list $clone
}
close $list
puts "ECO clones: [llength $clones] leaf driver copies ($::env(RESULTS_DIR)/eco_r${eco_round}_clones.txt)"

set list [open $::env(RESULTS_DIR)/eco_r${eco_round}_rehooks.txt w]
foreach rehook $rehooks {
    puts $list $rehook
}
close $list
puts "ECO rehooks: [llength $rehooks] clock pins ($::env(RESULTS_DIR)/eco_r${eco_round}_rehooks.txt)"

set list [open $::env(RESULTS_DIR)/eco_r${eco_round}_resizes.txt w]
foreach resize $resizes {
    puts $list $resize
}
close $list
puts "ECO resizes: [llength $resizes] port drivers ($::env(RESULTS_DIR)/eco_r${eco_round}_resizes.txt)"

eco_write_swaps $::env(RESULTS_DIR)/eco_r${eco_round}_swaps.txt
