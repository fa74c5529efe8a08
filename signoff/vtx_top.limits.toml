# vtx_top limits, from the specification
kind = "block"
kit = "asap7"
# planned size of the top's own logic: twice the estimate of 15,000 cells
cells = 30000

[limits]
# top share of the 3% static drop per rail
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# SRAM loads counted for power and IR drop
[power]
macro_mw = { fakeram7_256x34 = 4.0, fakeram7_64x28 = 2.0 }

# core clock, 1.0625 GHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941176

# AXI4-Lite clock, divided by two from the core
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.882353

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# 8 ps hold, 28 ps setup
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# segment and stub links, from receivers north of the block
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

# vertex candidates
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# register interface, against axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads at every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: one event every 64 cycles
[[goal]]
figure = "bench_cycles_per_event"
max = 64

# outline at RTL freeze: the 4 x 4 array of tiles at 57% utilization with 8 um channels, the link row
# and the 50 um control strip
[[goal]]
figure = "die_area_um2"
max = 168300
