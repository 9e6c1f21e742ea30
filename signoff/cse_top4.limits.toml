# Skiddaw-CSE four-slice derivative top: limits from the block implementation specification, for four slices
kind = "block"
kit = "asap7"

# planned 12,000 cells of the top's own logic; the ceiling is twice that
cells = 24000

[limits]
# 3% per rail shared between levels: 2% at the top, 1% in the slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock, 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.025]

# export clock, 1.0 GHz, asynchronous to the core
[[timing.clock]]
name = ["clk_export"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_export"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# update inputs of every slice's pipe
[[timing.port]]
name = ["upd*"]
modes = ["func"]
input_ns = [0.0, 0.445]

# configuration packets, both directions
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# export stream
[[timing.port]]
name = ["exp_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# snapshot rate: all 256 counters of every slice, command to done status
[[goal]]
figure = "bench_snapshot_cycles"
max = 1040

# one update per cycle outside scans
[[goal]]
figure = "bench_update_accept_pct"
min = 100

# three updates in four cycles during a scan
[[goal]]
figure = "bench_scan_update_accept_pct"
min = 75

# outline of two rows of two slices, one channel and the spine (339.136 x 216 um planned), held for both revisions
[[goal]]
figure = "die_area_um2"
max = 73300
