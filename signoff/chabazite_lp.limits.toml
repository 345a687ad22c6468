kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 6.25

[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload,seed=1"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_mod"]
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = ["car*"]
modes = ["func"]
input_ns = [0.3, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [-0.3, 2.8]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_latency_cycles"
min = 91
max = 91

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "macro_area_um2"
min = 673800
max = 673900

[[goal]]
figure = "die_area_um2"
min = 2873690
max = 2873710

[[goal]]
figure = "power_mw"
max = 90.0

[[goal]]
figure = "workload_ns"
min = 85700
max = 85900
