kind = "block"
kit = "ihp-sg13g2"
# Planned cells at synthesis, corrected from the estimate of 32,000 to the
# first synthesis of the full-size design (74,375 cells with MULTIPLIERS = 10)
cells = 75000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["pre_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["axi_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_update_cycles"
max = 256

# OUTLINE
# Fixed at RTL freeze: 52% utilisation of the first full pass's routed cells
# and the eight SRAMs gives a 4405.92 x 1258.74 um core in a 4426.08 x 1281.42 um die.
[[goal]]
figure = "die_area_um2"
max = 5672000
