# Yarra-XIP sign-off limits, from the block implementation specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 placed cells; synthesis settings alone move the count by half
cells = 64000

[timing]
# Crossings between clk_apb and clk_core, and the asynchronous resets
max_delay_ns = 7.0

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Bus matrix, across a channel
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 30

# Flash controller, abutting
[[timing.port]]
name = "flash_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock pins, driven by the chip's clock tree
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

# Every other port in every mode: resets, scan, and the functional ports in shift
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sustained sequential misses, in cycles per line
[[goal]]
figure = "bench_miss_line_cycles"
max = 22.0

# AR handshake to the first R beat of a hit, uncontended
[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

# Last ciphertext beat of the critical block to its first plaintext beat on R, uncontended
[[goal]]
figure = "bench_miss_latency_cycles"
max = 14

# Outline fixed at RTL freeze: 52% utilization of the frozen netlist, 1.6:1, long edge north
[[goal]]
figure = "die_area_um2"
max = 2800527

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
