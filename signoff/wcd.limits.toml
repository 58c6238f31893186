# WCD block: limits from the specification

kind = "block"
kit = "sky130hd"

# ceiling, twice the planned 37,000 cells, since synthesis settings alone move the count by half
cells = 74000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# scan shift, and stuck-at capture from the same tester clock
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

# beamformer, west edge
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 5.8]

# recorder DMA, east edge
[[timing.port]]
name = "mask_*"
modes = ["func"]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "region_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# APB, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# throughput and latency from the workload run
[[goal]]
figure = "bench_line_cycles"
max = 64

[[goal]]
figure = "bench_mask_latency_cycles"
max = 48

# outline at RTL freeze: 45% starting utilization of the core less the
# 2,279,368 um2 of macros, for 638,104 um2 of cells at the floorplan, at 1.6:1
# with a 10 um margin, rounded up to the site and row grid (die about
# 2,452 x 1,542 um)
[[goal]]
figure = "die_area_um2"
max = 3782000
