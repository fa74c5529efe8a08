# vtx_tile limits, from the specification
kind = "block"
kit = "asap7"
# planned size: twice the tile estimate of 26,000 cells
cells = 52000

[limits]
# tile share of the 3% static drop per rail
ir_drop_pct = 0.5

[routing]
# tiles use M1 to M6; the top routes M7 over them
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.0625 GHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941176

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# 8 ps hold, 28 ps setup
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: a square tile whose routed cells (about 4,270 um2) fill 57% of its core
[[goal]]
figure = "die_area_um2"
max = 7653
