# ==============================================================================
# floorplan.tcl : pin placement of the corwen_ca top level
# ==============================================================================

# Places the ports of the listed buses, in order and lowest bit first, on
# tracks spread evenly over the span from low to high (um), two tracks apart
# at least. Tracks within keepout (um) of a multiple of period (um) are left
# free.
proc spread_pins {side layer_name buses low high {period 0} {keepout 0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set die   [$block getDieArea]

    set names {}
    foreach bus $buses {
        set bits {}
        foreach term [$block getBTerms] {
            set name [$term getName]
            if {$name eq $bus || [string match "$bus\\\[*" $name]} {
                lappend bits $name
            }
        }
        if {![llength $bits]} {
            error "spread_pins: no port named $bus"
        }
        lappend names {*}[lsort -dictionary $bits]
    }

    set grid [$block findTrackGrid $layer]
    if {$side in {north south}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set free {}
    foreach track $tracks {
        set at [expr {$track / double($dbu)}]
        if {$at < $low || $at > $high} continue
        if {$period > 0} {
            set offset [expr {fmod($at, $period)}]
            if {min($offset, $period - $offset) < $keepout} continue
        }
        lappend free $track
    }
    set count [llength $names]
    if {[llength $free] < 2 * $count - 1} {
        error "spread_pins: $count pins do not fit on the $side edge ([llength $free] free tracks)"
    }
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $free [expr {int(round($index * ([llength $free] - 1) / double(max(1, $count - 1))))}]]
    }
    foreach near [lrange $chosen 0 end-1] far [lrange $chosen 1 end] {
        if {$far - $near < 2 * [$layer getPitch]} {
            error "spread_pins: pins on the $side edge closer than two tracks"
        }
    }

    set width  [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {max(0.3, 3 * $width)}]
    foreach name $names track $chosen {
        set along [expr {$track / double($dbu)}]
        switch $side {
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length] }
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $length $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $length $width] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
            -force_to_die_boundary
    }
}

# ==============================================================================
# Plan
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set partition_height [expr {[[[ord::get_db] findMaster corwen_bank] getHeight] / double($dbu)}]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set spine_low   [expr {[$core yMin] / double($dbu) + $partition_height}]
set spine_high  [expr {[$core yMax] / double($dbu) - $partition_height}]
set middle      [expr {($core_left + $core_right) / 2}]
set pin_span    [expr {$::env(PIN_SPAN) / 2}]

# ==============================================================================
# Network ports, north, over the forward buffer
# ==============================================================================

# Only M7 crosses the north partitions to the spine. Over the buffer SRAMs
# alone (110 um) the pins would take every other M7 track above the
# partitions. Spread over PIN_SPAN they take about one in four, which leaves
# M7 room for the spine's other north-south nets, and they turn toward the
# buffer in the spine. The power grid's M6 to M8 via stacks stand on a
# 5.4 um grid over the partitions (pdn_post.tcl), and their M7 pads, 0.27 um
# wide, leave little of the global router's cell around them. A pin there
# had no straight way down, and global routing held 10,000 gcells of
# vertical overflow over the partitions, so the pins keep 0.6 um from it.
spread_pins north M7 {
    snoop_req_valid snoop_req snoop_rsp
    net_req_valid net_req net_req_credit
    net_din_valid net_din net_din_credit
    net_dout_valid net_dout net_dout_credit
} [expr {$middle - $pin_span}] [expr {$middle + $pin_span}] 5.4 0.6

# ==============================================================================
# L2 ports, south, under the forward buffer
# ==============================================================================

spread_pins south M7 {
    l2_req_valid l2_req l2_req_ready
    l2_din_valid l2_din l2_din_ready
    l2_dout_valid l2_dout l2_dout_ready
} [expr {$middle - $pin_span}] [expr {$middle + $pin_span}] 5.4 0.6

# ==============================================================================
# Ring, clocks, resets and test, west, within the spine
# ==============================================================================

# The clock enters at the middle of the edge, next to the domain clock gates.
spread_pins west M4 {
    scan_in
    rst_n ring_rst_n ring_clk clk test_mode scan_en
    ring_in_valid ring_in ring_out_valid ring_out
    scan_out
} [expr {$spine_low + 2}] [expr {$spine_high - 2}]

# ==============================================================================
# Check
# ==============================================================================

# The placement stage's pin placer moves every pin that is not FIRM or
# FIXED. Pins placed with PLACED status were moved off M7 and the planned
# edges, onto M4 and M5 all round the die.
set loose {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach pin [$term getBPins] {
        if {[$pin getPlacementStatus] in {FIRM FIXED LOCKED}} { set placed 1 }
    }
    if {!$placed} { lappend loose [$term getName] }
}
if {[llength $loose]} {
    error "floorplan.tcl: [llength $loose] ports are not fixed in place: [lrange $loose 0 9]"
}
