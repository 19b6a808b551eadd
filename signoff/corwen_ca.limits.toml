# Corwen-CA top level: limits from the block implementation specification

kind = "block"
kit  = "asap7"

# Planned cells of the top's own logic: the specification's estimate of 17,000
cells = 17000

[limits]
# Static IR drop within 3% per rail at 1.25 times workload power is 2.4% at
# 1.0 times. The levels' drops add: 2.0% here (bumps to partition pins and the
# top's cells), 0.4% in each partition.
ir_drop_pct = 2.0

[routing]
# The top routes signals up to M7; M8 and M9 carry power from the bumps.
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "shift", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Register ring clock, asynchronous to the core clock; in test modes the
# ring-domain flops run on the top's test clock
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Five staggered 200 MHz scan shift clocks derived from the core clock
[[timing.clock]]
name           = "shift_clk_*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Port budgets (external delay at least the value, minimum at most 0)
# ---------------------------------------------------------------------------

# Network address: ordered request in, snoop response
[[timing.port]]
name      = "snoop_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Network address: request out and its credit
[[timing.port]]
name      = "net_req*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Network data in and out, with credits
[[timing.port]]
name      = "net_d*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# L2 requests and data
[[timing.port]]
name      = "l2_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Register ring data, against ring_clk
[[timing.port]]
name      = "ring_in*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Sustained misses at 400 ns network latency
[[goal]]
figure = "bench_miss_gbps"
min    = 30.0

# Die, frozen at RTL freeze: 272.16 x 254.88 um, four partition outlines
# around the spine
[[goal]]
figure = "die_area_um2"
max    = 69368.2
