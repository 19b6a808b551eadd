# Corwen-CA bank partition: limits from the block implementation specification

kind = "block"
kit  = "asap7"

# Planned cells of one partition: the specification's estimate of 26,000
cells = 26000

[limits]
# Static IR drop within 3% per rail at 1.25 times workload power is 2.4% at
# 1.0 times. The levels' drops add: 0.4% here (partition pins to cells), 2.0% at the top.
ir_drop_pct = 0.4

[routing]
# Partitions route on M1 to M6; the top owns M7 over them.
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock at the partition's clk pin
[[timing.clock]]
name           = "clk"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Staggered 200 MHz scan shift clock at the same pin
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Outline, frozen at RTL freeze
# ---------------------------------------------------------------------------

# 129.6 x 86.4 um, 1.5:1, sized for 56% utilization of the partition's cells
[[goal]]
figure = "die_area_um2"
max    = 11197.5
