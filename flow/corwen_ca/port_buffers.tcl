# ==============================================================================
# port_buffers.tcl : port buffers at the spine edge below their pins
# ==============================================================================

# The north and south ports reach the spine across a partition on M7. Global
# placement left a third of their buffers up to 40 um inside the spine, beside
# the registers, where each drove the partition crossing and the spine as one
# wire (0.59 ns of slew at sign-off). Each buffer is moved to the spine edge
# under its pin, for detailed placement to legalize, and an output buffer
# drives the crossing with at least a BUFx4.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set partition_height [[[ord::get_db] findMaster corwen_bank] getHeight]
set spine_low  [expr {[$core yMin] + $partition_height}]
set spine_high [expr {[$core yMax] - $partition_height}]
set inset      [expr {round(2.5 * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Buffer on a port's net, if the net has exactly one
proc port_buffer {term} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    set candidates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUFx* [[$inst getMaster] getName]]} continue
        if {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { lappend candidates $inst }
        if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal]} { lappend candidates $inst }
    }
    if {[llength $candidates] != 1} { return "" }
    return [lindex $candidates 0]
}

set moved   0
set resized 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND CLOCK}} continue
    set box [$term getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_y > $spine_low && $pin_y < $spine_high} continue

    set buffer [port_buffer $term]
    if {$buffer eq ""} continue
    if {[$buffer isFixed]} continue

    set width [[$buffer getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    if {$pin_y >= $spine_high} {
        set y [expr {$spine_high - $inset - $row_height}]
    } else {
        set y [expr {$spine_low + $inset}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved

    # Output buffers of less than x4
    if {[$term getIoType] ne "OUTPUT"} continue
    set master_name [[$buffer getMaster] getName]
    if {![regexp {^BUFx(2|3)_ASAP7_75t_(.+)$} $master_name -> drive flavor]} continue
    set stronger [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavor]
    if {$stronger eq "NULL"} continue
    $buffer swapMaster $stronger
    incr resized
}
puts "port_buffers.tcl: $moved port buffers moved to the spine edge, $resized output buffers raised to x4"
