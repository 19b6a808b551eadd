# ==============================================================================
# fill.tcl : filler and decap cells ahead of detailed routing
# ==============================================================================

# Decap cells carry M1 shapes, so the rows are filled before the router
# runs, as in the partition.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
