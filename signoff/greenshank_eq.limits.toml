# Greenshank-EQ sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 110000                      # planned size at LIST_SIZE = 6, corrected at the first synthesis of the full design

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Uncertainty holds in every mode; periods are given per mode.
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695                   # 115 MHz core clock

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                    # 50 MHz APB clock

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # 25 MHz scan shift

# Port drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Level stream, north: neighbor adjacent
[[timing.port]]
name = ["lvl_valid", "lvl_data"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["lvl_ready"]
modes = ["func"]
output_ns = [0.0, 3.5]

# LLR stream, south: decoder across the die
[[timing.port]]
name = ["llr_valid", "llr_data"]
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["llr_ready"]
modes = ["func"]
input_ns = [0.0, 4.35]

# Pass-through bus, west to east
[[timing.port]]
name = ["pass_in_valid", "pass_in_data"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["pass_out_valid", "pass_out_data"]
modes = ["func"]
output_ns = [0.0, 3.9]

# APB, on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 8.0]

# Scan shift: every timed port, against the 40 ns shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Sustained throughput: cycles per burst in the workload run
[[goal]]
figure = "bench_burst_cycles"
max = 400

# Outline, fixed at RTL freeze: a 3:2 die sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 5415000

[[goal]]
figure = "die_width_um"
max = 2850

[[goal]]
figure = "die_height_um"
max = 1900
