`verilator_config
// ============================================================================
// trace.vlt : signals that the activity dump leaves out
// ============================================================================

// Cell pins take their nets' activity, so the cell models and the SRAM
// models are not traced. The testbench file stays traced: a module that is
// placed once is inlined there and would take its tracing from it.
tracing_off -file "*/cells.v"
tracing_off -file "*models/*"
