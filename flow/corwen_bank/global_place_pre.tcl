# ============================================================================
# global_place_pre.tcl : port registers and pending table density
# ============================================================================

source [file join [file dirname [info script]] .. common port_registers.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Every input register and every register that drives an output stands
# within 10 um of its pin. Left to the global placer, most of the probe_,
# alloc_ and bist_ registers went 15 to 60 um inside, toward their logic.
# They are packed here into the rows along the pin edge, each row filled in
# pin order, so that each register lies close to its pin's x. They are fixed
# for global placement and freed again after it (global_place_post.tcl),
# so that detailed placement only legalizes them against the taps.
set registers [port_registers $block]
if {![dict size $registers]} {
    error "global_place_pre.tcl: no port register found"
}

set targets {}
dict for {port insts} $registers {
    set centre [port_pin_centre [$block findBTerm $port]]
    if {$centre eq ""} {
        error "global_place_pre.tcl: port $port has no pin"
    }
    foreach inst $insts {
        dict lappend targets $inst [lindex $centre 0]
    }
}

set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_west  [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_east  [ord::dbu_to_microns [[$block getCoreArea] xMax]]

# The rows within 4 um of the pin edge, nearest first
set rows {}
foreach row [$block getRows] {
    set y [ord::dbu_to_microns [[$row getBBox] yMin]]
    if {$y < $core_south + 4.0} {
        lappend rows [list $y [$row getOrient]]
    }
}
set rows [lsort -real -index 0 $rows]
set cursor [lrepeat [llength $rows] $core_west]

set order {}
dict for {inst xs} $targets {
    lappend order [list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}
set order [lsort -real -index 1 $order]

set worst 0.0
foreach entry $order {
    lassign $entry inst target
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set best ""
    for {set r 0} {$r < [llength $rows]} {incr r} {
        set y [lindex $rows $r 0]
        set x [expr {max($target - $width / 2, [lindex $cursor $r])}]
        set x [expr {min(ceil(($x - $core_west) / $site_width) * $site_width + $core_west, $core_east - $width)}]
        set cost [expr {abs($x + $width / 2 - $target) + ($y - $core_south)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $r $x $y]
        }
    }
    lassign $best cost r x y
    lset cursor $r [expr {$x + $width}]
    $inst setOrient [lindex $rows $r 1]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set worst [expr {max($worst, $cost)}]
}
set ::port_register_insts [dict keys $targets]
puts [format "Port registers: %d for %d ports along the pin edge, worst offset %.2f um" \
    [dict size $targets] [dict size $registers] $worst]

# ----------------------------------------------------------------------------
# Pending table density
# ----------------------------------------------------------------------------

# The detailed router's violations stay where the pending table's
# comparators and the address fan-out sit below the middle tag pairs
# (x = 20 to 70 um, y = 20 to 45 um): every report from its sixth pass on
# put all of them there. A partial placement blockage lowers the global
# placer's density target over that area only.
set pending_region  {20 20 70 45}
set pending_density 70
create_blockage -region $pending_region -max_density $pending_density
puts "Placement density over the pending table ($pending_region um) at most $pending_density%"
