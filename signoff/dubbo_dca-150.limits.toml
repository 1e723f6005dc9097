kind = "block"
kit = "ihp-sg13g2"

# 150 MHz speed grade of the low-power build: every limit of
# dubbo_dca.limits.toml with the compute clock at 6.666 ns, and power at the
# workload held to the low-power goal's energy per pixel pair
# (80.0 mW at 140 Mpixel/s, so 85.7 mW at 150 Mpixel/s).
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_record_latency_max"
max = 64

# Outline frozen at RTL freeze: die 1896.96 x 1353.24 um (1.402:1), from the
# frozen netlist at 56% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 2567043

[[goal]]
figure = "power_mw"
max = 85.7
