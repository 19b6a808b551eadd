# ============================================================================
# corwen_bank_moved_register.tcl : placed bank with one port register moved
# ============================================================================

# Writes build/bank_flow/moved_register.odb from the placed bank, with the
# register of alloc_addr[0] moved 30 um north of its place. The floorplan
# check must fail on that database.
source flow/common/port_registers.tcl
read_db build/corwen_bank/results/3_place.odb

set block     [ord::get_db_block]
set registers [port_registers $block]
if {![dict exists $registers {alloc_addr[0]}]} {
    error "no register found for alloc_addr\[0\]"
}
set inst [lindex [dict get $registers {alloc_addr[0]}] 0]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + [ord::microns_to_dbu 30.0]}]
puts "[$inst getName] moved 30 um north"

file mkdir build/bank_flow
write_db build/bank_flow/moved_register.odb
