kind = "block"
kit = "ihp-sg13g2"
cells = 61000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# test ports at the west end carry nothing in func and keep the BIST ports' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 4.3]

# every port is a tester port in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_connection_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_shared_thread_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_header_pdus_per_kcycle"
min = 250

[[goal]]
figure = "bench_context_turnaround_cycles"
max = 6

# outline fixed at RTL freeze: 4,827.84 x 1,224.72 um die
[[goal]]
figure = "die_area_um2"
max = 5912800
