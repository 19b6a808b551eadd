# ============================================================================
# routing.tcl : global route capacity of the bank
# ============================================================================

# Cell pins and their access take much of M2 and M3, so the global router
# gets fewer tracks there than above. With 0.15 on every layer it used M5
# at 20% and left the pending table's fan-out to crowd M2 to M4, where the
# detailed router needed six passes to reach 1,700 violations.
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M6 0.10

# The tree's double-spacing rule stays on the register tree's trunk only.
# With it on every gated branch, global route held at about 150 units of
# overflow across the pending table and took the rule off one gated root
# net after each round of 30 iterations (GRT-0273, eight minutes a round).
set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {[$net getName] in {clk clk_regs clknet_0_clk clknet_0_clk_regs}} {
        continue
    }
    $net setNonDefaultRule NULL
    incr released
}
puts "Double-spacing rule taken off $released gated clock nets"
