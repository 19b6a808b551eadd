# ==============================================================================
# grt_layers.tcl : the global router's layer adjustments
# ==============================================================================

# Sourced after routing.tcl by every session that routes globally: the
# global route stage (global_route_pre.tcl), each repair round
# (global_route_repair.tcl) and the ECO's incremental route (eco_apply.tcl).
#
# Run R29's global route did not converge: after seven rounds of 30 extra
# iterations, 107 grid cells were still one track over, all of them on the
# horizontal layers, in the spine beside the east buffer SRAM's pin edge
# (x 150 to 160 um) and above the west one (y 150 to 170 um). The placer
# keeps reading routing.tcl's 0.25 on every layer; global route alone takes
# less from the upper layers, whose wide pitch leaves the detailed router
# room (M4 0.20, M5 to M7 0.15), so that the horizontal layers M4 and M6
# gain capacity where the spine's east-west traffic passes the SRAMs.
#
# Up to R47 the repair rounds and the ECO read routing.tcl alone, and so
# routed incrementally with 0.25 on every layer over a route made with
# these: R47's first repair round stopped in its incremental route with an
# edge's usage read as 65535 (GRT-0228).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
