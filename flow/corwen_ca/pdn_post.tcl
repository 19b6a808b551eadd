# ==============================================================================
# pdn_post.tcl : M6 to M8 via stacks after pdngen
# ==============================================================================

# pdngen joins parallel M6 and M8 straps with one via in the middle of each
# overlap, since pdn.tcl limits its columns; without that limit the via would
# cover the whole overlap and lay an M7 bar that no vertical signal could
# cross. Each stack is moved onto a 5.4 um grid and repeated along its
# overlap, on the same columns for every strap, so that the M7 pads take the
# same few tracks everywhere and leave the rest of M7 to the signals. An
# overlap too short for the grid keeps its own via.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set step  [expr {round(5.4 * $dbu)}]

# Rectangles {xMin yMin xMax yMax} of a layer's strap shapes and instance
# pins on one supply net
proc supply_rects {net layer} {
    set rects {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock]} continue
        set origin [[$inst getBBox] yMin]
        set left   [[$inst getBBox] xMin]
        set height [[$inst getMaster] getHeight]
        set flip   [expr {[$inst getOrient] in {MX R180}}]
        foreach mpin [[$term getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                set low  [expr {$flip ? $height - [$box yMax] : [$box yMin]}]
                set high [expr {$flip ? $height - [$box yMin] : [$box yMax]}]
                lappend rects [list [expr {$left + [$box xMin]}] [expr {$origin + $low}] \
                                    [expr {$left + [$box xMax]}] [expr {$origin + $high}]]
            }
        }
    }
    return $rects
}

# On a partition's pin pdngen gives the M6 side of the via an enclosure that
# runs the length of the pin. Copies of such a via take the enclosure of the
# via's other side instead.
proc short_via {via} {
    set params [$via getViaParams]
    if {[$params getXBottomEnclosure] <= [$params getYBottomEnclosure] + 100} {
        return $via
    }
    set block [ord::get_db_block]
    set short [$block findVia [$via getName]_pad]
    if {$short eq "NULL"} {
        $params setXBottomEnclosure [$params getYBottomEnclosure]
        set short [odb::dbVia_create $block [$via getName]_pad]
        $short setViaParams $params
    }
    return $short
}

# The x extent of the rectangles of a list that hold the point
proc span_at {rects x y} {
    set low  {}
    set high {}
    foreach rect $rects {
        lassign $rect left bottom right top
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set low  [expr {$low eq "" ? $left : min($low, $left)}]
        set high [expr {$high eq "" ? $right : max($high, $right)}]
    }
    return [list $low $high]
}

set stacks 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set m6  [supply_rects $net M6]
    set m8  [supply_rects $net M8]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || ![regexp {^via(6_7|7_8)_} [$via getName]]} continue
            lassign [$box getViaXY] x y
            lassign [span_at $m6 $x $y] low6 high6
            lassign [span_at $m8 $x $y] low8 high8
            if {$low6 eq "" || $low8 eq ""} {
                error "pdn_post.tcl: via [$via getName] at ($x $y) joins no M6 and M8 strap of $name"
            }
            set copy   [short_via $via]
            set margin [expr {max(abs([[$copy getBBox] xMin]), [[$copy getBBox] xMax])}]
            set low    [expr {max($low6, $low8) + $margin}]
            set high   [expr {min($high6, $high8) - $margin}]
            set first  [expr {$step * int(ceil(double($low) / $step))}]
            if {$first > $high} continue
            for {set at $first} {$at <= $high} {incr at $step} {
                odb::dbSBox_create $wire $copy $at $y STRIPE
                incr stacks
            }
            odb::dbSBox_destroy $box
        }
    }
}
puts "pdn_post.tcl: [expr {$stacks / 2}] M6 to M8 via stacks"

# ==============================================================================
# Straps kept off the partitions
# ==============================================================================

# The core grid lays M6 over the partitions, since their abstract has no M6
# obstruction at the top, and over the south copies, which are mirrored, it
# missed their own straps by a few nanometres (M6 bends and spacing at
# sign-off). The M5 straps ended 0.1 um above the south partitions' pin
# edge, where the top's wires to pins under a strap shorted to it. Both
# layers are cut back to a band of clearance around each partition; only
# the partition grids' M6 to M8 via stacks stay inside.
set clearance [expr {round(1.2 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corwen_bank"} continue
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [expr {[$box yMin] - $clearance}] \
                           [$box xMax] [expr {[$box yMax] + $clearance}]]
}

# Pieces of a rectangle outside one keepout
proc outside {rect keepout} {
    lassign $rect left bottom right top
    lassign $keepout kl kb kr kt
    if {$right <= $kl || $left >= $kr || $top <= $kb || $bottom >= $kt} {
        return [list $rect]
    }
    set pieces {}
    if {$left < $kl}   { lappend pieces [list $left $bottom $kl $top] }
    if {$right > $kr}  { lappend pieces [list $kr $bottom $right $top] }
    set middle_left  [expr {max($left, $kl)}]
    set middle_right [expr {min($right, $kr)}]
    if {$bottom < $kb} { lappend pieces [list $middle_left $bottom $middle_right $kb] }
    if {$top > $kt}    { lappend pieces [list $middle_left $kt $middle_right $top] }
    return $pieces
}

set clipped 0
set removed_vias 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set via_name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
                if {![regexp {^VIA(23|34|45|56)} $via_name]} continue
                lassign [$box getViaXY] x y
                foreach keepout $keepouts {
                    lassign $keepout kl kb kr kt
                    if {$x > $kl && $x < $kr && $y > $kb && $y < $kt} {
                        odb::dbSBox_destroy $box
                        incr removed_vias
                        break
                    }
                }
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni {M5 M6}} continue
            set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            foreach keepout $keepouts {
                set next {}
                foreach piece $pieces {
                    lappend next {*}[outside $piece $keepout]
                }
                set pieces $next
            }
            if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                continue
            }
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                lassign $piece left bottom right top
                if {$right - $left < [$layer getWidth] || $top - $bottom < [$layer getWidth]} continue
                odb::dbSBox_create $wire $layer $left $bottom $right $top $type
            }
            incr clipped
        }
    }
}
puts "pdn_post.tcl: $clipped M5 and M6 straps cut back from the partitions, $removed_vias vias removed"
