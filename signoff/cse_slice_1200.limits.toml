# Skiddaw-CSE slice, 1.2 GHz grade: limits from the block implementation specification at the faster core clock
kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# 3% per rail shared between levels: 1% in the slice, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x128 = 6.0
fakeram7_64x256 = 6.0

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# the 1.125 GHz grade's outline, so that the grades are drop-ins for each other
[[goal]]
figure = "die_area_um2"
max = 13800
