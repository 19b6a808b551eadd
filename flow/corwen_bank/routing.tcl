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
