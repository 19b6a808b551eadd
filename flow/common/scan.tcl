# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# OpenROAD's scan_replace crashes on this platform, so both steps edit the
# database directly. SDFH has only QN, so every chain inverts from one flop
# to the next.

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Replaces each DFFHQN flop by the SDFH of the same drive and threshold
# voltage, keeping its name and nets, with SE on the net of enable_port.
# SI stays open until the chains are stitched. Returns the number swapped.
proc scan_swap_flops {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "scan_swap_flops: no scan twin for $master"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }

    # Any other flop would be left out of the chains
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] || [string match SDFL* $master]} {
            error "scan_swap_flops: [$inst getName] ($master) has no rising-edge scan twin"
        }
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Orders the scan flops by tile and clock net, and cuts the order into one
# chain for each bit of in_port.
# Chain j runs from in_port[j] to out_port[j]. A synchronizer's first stage
# (a register named stage1 in its own module, so that the flop's name has
# .stage1 as its last part) is always followed by its own second stage, so
# no chain ends on it and its output reaches no other flop. Other registers
# may hold stage1 in their names (the pending table's stage1_entry).
# Returns the chains as lists of instance names.
proc scan_stitch_chains {in_port out_port band_height buffer_cell} {
    set block [ord::get_db_block]
    set band  [ord::microns_to_dbu $band_height]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] $inst
        }
    }

    # Second stages travel with their first stage. Synthesis names a second
    # stage after the synchronizer's output, so it is found as the flop that
    # the first stage's QN reaches through at most two gates (an inverter,
    # the synchronous reset).
    set follower {}
    dict for {name inst} $flops {
        if {![regexp {(^|\.)stage1(\$|$)} $name]} {
            continue
        }
        set nets [list [[$inst findITerm QN] getNet]]
        set seconds {}
        for {set depth 0} {$depth < 3 && ![llength $seconds]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {![$iterm isInputSignal] || $load eq $inst} {
                        continue
                    }
                    if {[dict exists $flops [$load getName]]} {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            lappend seconds [$load getName]
                        }
                    } else {
                        foreach output [$load getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
        if {[llength [lsort -unique $seconds]] != 1} {
            error "scan_stitch_chains: $name reaches [llength $seconds] flops, not one second stage"
        }
        dict set follower $name [lindex $seconds 0]
    }
    set carried [dict values $follower]

    # The core is cut into tiles of four bands square, taken in a serpentine
    # from south to north, and within a tile the flops are taken one clock
    # net at a time. A link then crosses from one gated branch of the tree to
    # another only where the chain moves on to the next net. Linked by place
    # alone, across branches whose arrivals differ by up to 170 ps, most
    # links needed hold buffers (5,336 in the partition, 14,258 at the top).
    # Taken one net at a time over the whole core, the links came to 46 mm
    # in the partition and its global route overflowed across the pending
    # table. Each net's flops in a tile follow a serpentine over its bands,
    # and the nets in a tile are taken in the same order of their centres.
    set tile [expr {4 * $band}]
    set members {}
    dict for {name inst} $flops {
        if {$name in $carried} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set clock [[$inst findITerm CLK] getNet]
        set clock [expr {$clock eq "NULL" ? "" : [$clock getName]}]
        set tile_row    [expr {$y / $tile}]
        set tile_column [expr {$x / $tile}]
        dict lappend members [list $tile_row $tile_column $clock] \
            [list $row [expr {$row % 2 ? -$x : $x}] $name $x $y]
    }
    set groups {}
    dict for {key entries} $members {
        lassign $key tile_row tile_column
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
            incr sum_x [lindex $entry 3]
            incr sum_y [lindex $entry 4]
        }
        set x   [expr {$sum_x / [llength $entries]}]
        set row [expr {$sum_y / [llength $entries] / $band}]
        lappend groups [list $tile_row [expr {$tile_row % 2 ? -$tile_column : $tile_column}] \
            [expr {$row % 2 ? -$x : $x}] $key]
    }
    set order {}
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $groups]]] {
        set entries [dict get $members [lindex $group 3]]
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
            set name [lindex $entry 2]
            lappend order $name
            if {[dict exists $follower $name]} {
                lappend order [dict get $follower $name]
            }
        }
    }

    # Equal cuts, never between a first stage and its second
    set count 0
    while {[$block findBTerm "$in_port\[$count\]"] ne "NULL"} {
        incr count
    }
    set total  [llength $order]
    set chains {}
    set chain  {}
    set taken  0
    foreach name $order {
        lappend chain $name
        incr taken
        set boundary [expr {([llength $chains] + 1) * $total / $count}]
        if {$taken >= $boundary && ![dict exists $follower $name]} {
            lappend chains $chain
            set chain {}
        }
    }
    if {[llength $chain]} {
        lappend chains $chain
    }

    # Chain j from in_port[j] through SI and QN to out_port[j], with a buffer
    # at each port like every other switching port. The new cells and nets
    # take no brackets: a bracket in a name made here is stored unescaped,
    # unlike the synthesized names, and the extracted SPEF then named them
    # so that sign-off's timer did not find them (STA-1648, STA-1650).
    set buffer [[ord::get_db] findMaster $buffer_cell]
    set j 0
    foreach chain $chains {
        set input [$block findBTerm "$in_port\[$j\]"]
        set pin   [$input getNet]
        if {$pin eq "NULL"} {
            set pin [odb::dbNet_create $block "$in_port\[$j\]"]
            $input connect $pin
        }
        set source [odb::dbNet_create $block "${in_port}_buffered_$j"]
        set cell   [odb::dbInst_create $block $buffer "${in_port}_buffer_$j"]
        [$cell findITerm A] connect $pin
        [$cell findITerm Y] connect $source
        scan_place_at_pin $cell $input

        foreach name $chain {
            set inst [dict get $flops $name]
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "${name}_scan"]
                [$inst findITerm QN] connect $source
            }
        }

        # The RTL ties the output low. Its tie cell goes with the old net.
        set output [$block findBTerm "$out_port\[$j\]"]
        set tied   [$output getNet]
        $output disconnect
        if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] <= 1} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
        set pin  [odb::dbNet_create $block "${out_port}_buffered_$j"]
        set cell [odb::dbInst_create $block $buffer "${out_port}_buffer_$j"]
        [$cell findITerm A] connect $source
        [$cell findITerm Y] connect $pin
        $output connect $pin
        scan_place_at_pin $cell $output
        incr j
    }
    return $chains
}

# Puts a port buffer on the core edge next to its pin, for detailed
# placement to legalize.
proc scan_place_at_pin {inst bterm} {
    set core  [[ord::get_db_block] getCoreArea]
    set pin   [[lindex [$bterm getBPins] 0] getBBox]
    set inset [ord::microns_to_dbu 1.0]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $inset)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $inset)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
