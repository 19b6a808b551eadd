# ============================================================================
# eco_analysis.tcl : swaps, buffers and resizes from an extraction of the
# routed top
# ============================================================================

# Run apart from the fill stage by eco.tcl, because extract_parasitics drops
# the routed wires' patches from the database that it reads. It writes
# six lists to the results folder, eco_rN_*.txt for round N, which eco.tcl
# (eco_apply.tcl) applies to the routed database: eco_swaps.txt (threshold-voltage swaps, no wire changes),
# eco_buffers.txt (buffers inserted and routed), eco_resizes.txt (drivers
# raised to a stronger buffer), eco_clones.txt (copies of clock leaf
# drivers, fed from higher in the tree, for late port registers),
# eco_ties.txt (tie cells moved to their load) and eco_rehooks.txt (clock
# pins moved to another net; none are written now).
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
# ECO_ROUND (1 unless set) names the round: round N > 1 reads the database
# that round N - 1 left, 5_2_route_eco<N-1>.odb, and the lists it writes
# are eco_rN_*.txt.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {[info exists ::env(ECO_ANALYSIS_ODB)] && $::env(ECO_ANALYSIS_ODB) ne ""} {
    load_design $::env(ECO_ANALYSIS_ODB) 5_1_grt.sdc
} elseif {$eco_round > 1} {
    load_design 5_2_route_eco[expr {$eco_round - 1}].odb 5_1_grt.sdc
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
set eco_port_skew   0
set skew_limit      35.0
set skew_target     15.0
set skew_cell       BUFx4_ASAP7_75t_R
set skew_max_levels 3
set rehooks {}
set buffers {}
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
if {!$eco_port_skew} {
    puts "ECO skew: port register skew is left to the tree (eco_port_skew 0)"
    set skew_leaves {}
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

# Early port registers: delay buffers at the clock pin
dict for {leaf members} $skew_leaves {
    foreach member $members {
        lassign $member inst offsets
        if {[tcl::mathfunc::min {*}$offsets] >= -$skew_limit} continue
        set name [skew_sta_name $inst]
        set pin [get_pins $name/CLK]
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        set net_name [[[$inst findITerm CLK] getNet] getName]
        set chain 0
        while {$chain < 3} {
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
puts "ECO skew: $clone_count leaf copies, $skew_count registers delayed"

# Late paths: every cell on the path to SLVT
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $eco_setup_margin]
    set changed 0
    foreach inst [eco_path_insts $paths] {
        # A clock gate met on a path (its enable's gating check) stays as it
        # is: in R41 and R46 the skid gate u_l2_path.u_cg_skid went to SLVT
        # here, its registers' clock came earlier, and hold from skid_q to
        # the l2_dout registers missed by 36 ps at SS at sign-off.
        if {[string match ICG* [[$inst getMaster] getName]]} continue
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
    if {$driver eq ""} {
        puts "ECO slew: net $name has no cell driver, left as it is"
        continue
    }
    set master [[$driver getInst] getMaster]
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
# Register clock pins count too when their slew passes the data limit: in
# R47 a leaf net of clkbuf_leaf_60_top_clk_regs, whose registers lie within
# 25 um of it, was routed round the congestion above the east SRAM with
# 75 fF of wire, and its clock pins saw 0.59 ns at sign-off, which the
# swap of its driver to SLVT could not mend. The repeater's insertion
# routes the net again.
set clock_nets {}
foreach pin [concat [get_pins -hierarchical */A] [get_pins -hierarchical */CLK]] {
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
# the endpoint. Up to ten buffers: the port registers moved earlier by the
# skew section launch earlier into their scan links, and four left
# u_fwd_buffer.beat_fill/SI at -41.8 ps (fast) on the first trial.
set hold_setup_floor 40.0
set hold_max_chain   10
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
