# Top with the inner network: the specification's limits
kind = "block"
kit = "asap7"
cells = 92000                      # ceiling: twice the top's 45,700 cells at first synthesis,
                                   # which replaced the planned 17,000

[limits]
ir_drop_pct = 2.2                  # the top's share of 3% per rail; each slice holds 0.8

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0                 # bound on the pclk and vclk crossings and the reset inputs

[[timing.clock]]
name = ["vclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Lane ports abut the vector pipes
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Command port from the vector control unit
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB, timed against pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan data at the shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_permute_elements_per_cycle"
min = 15.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 6

# Outline at RTL freeze: eight slices at 46% utilization in one row, 12 um
# channels at most, the spine band and a top about three times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 262000
