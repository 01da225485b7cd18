# six-lane derivative of ogee_dfa: six 512x32 transition banks and six 256x16 class maps (twelve SRAM macros)
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=peak"
corner = "slow_1p08V_125C"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "capture"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["core_clk", "fabric_clk"]
modes = ["func", "capture", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "capture", "shift"]
driver = "sg13g2_buf_4"

[[goal]]
figure = "bench_random_bytes_per_lane_kcycle"
min = 600


# outline fixed at the first placement: die 2324.70 x 1549.80 um, 3:2 at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 3602815
max = 3602825
