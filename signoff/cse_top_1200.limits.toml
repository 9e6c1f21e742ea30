# Skiddaw-CSE top, 1.2 GHz grade: limits from the block implementation specification at the faster core clock
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own logic; the ceiling is twice that
cells = 32000

[limits]
# 3% per rail shared between levels: 2% at the top, 1% in the slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.025]

# export clock, 1.0 GHz, asynchronous to the core, as in the 1.125 GHz grade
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

# update inputs of every slice's pipe: the specification's share of the cycle, 445 of 888.89 ps
[[timing.port]]
name = ["upd*"]
modes = ["func"]
input_pct = [0.0, 50.07]

# configuration packets, both directions: the specification's share of the cycle, 360 of 888.89 ps
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 40.5]
output_pct = [0.0, 40.5]

# export stream, on the unchanged export clock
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

# the 1.125 GHz grade's outline, so that the grades are drop-ins for each other
[[goal]]
figure = "die_area_um2"
max = 144171
