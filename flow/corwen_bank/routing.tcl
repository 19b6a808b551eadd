# ============================================================================
# routing.tcl : global route capacity of the bank
# ============================================================================

# Cell pins and their access take much of M2 and M3, so the global router
# gets fewer tracks there than above. With 0.15 on every layer it used M5
# at 20% and left the pending table's fan-out to crowd M2 to M4, where the
# detailed router needed six passes to reach 1,700 violations.
#
# With the port registers at the pin edge, the pending table's fan-out
# overflowed global routing below the south-west corner of way 3 (x = 55 um,
# y = 35 to 46 um), 50 to 170 gcells in every trial with these at 0.40,
# 0.30, 0.20 and 0.10. Each reduction below gave the router capacity back,
# and with all of them (and no clock non-default rules) it converged.
set_global_routing_layer_adjustment M2    0.35
set_global_routing_layer_adjustment M3    0.25
set_global_routing_layer_adjustment M4    0.15
set_global_routing_layer_adjustment M5-M6 0.0

# R54's detailed route left its last violations, spacing to the power vias'
# M3 pads, at the south pin edge between x = 41 and 56 um, where the port
# registers' pin wires meet the grid's M2 to M5 vias, and the ECO's slew
# buffers there kept its route from converging. The global router takes
# less of M2 and M3 in that band, so that nets that only pass through it
# go round.
set_global_routing_region_adjustment {36 1.08 68 12} -layer M2 -adjustment 0.55
set_global_routing_region_adjustment {36 1.08 68 12} -layer M3 -adjustment 0.45
