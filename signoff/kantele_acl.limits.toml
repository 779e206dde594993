# Kantele-ACL block top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.1                  # top share of 2.4% at peak (3% at 1.25 x peak)

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeram_256x128 = 4.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "func_off"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "func_off"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["tck"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.029]

# Ingress from the adjacent header parser
[[timing.port]]
name = ["in_*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]

# Verdicts to the queue manager across the die
[[timing.port]]
name = ["out_*"]
modes = ["func", "func_off"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["out_*"]
load_ff = 10.0

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "func_off"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# TAP test data registers, in every mode
[[timing.port]]
name = ["tap_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift runs every port on tck
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
load_ff = 5.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_sustained_elements_per_kcycle"
min = 4000

[[goal]]
figure = "bench_sustained_packets_per_kcycle"
min = 1000

[[goal]]
figure = "bench_long_list_elements_per_kcycle"
min = 3000

[[goal]]
figure = "bench_verdict_latency_over_n_max"
max = 15

[[goal]]
figure = "bench_very_long_list_elements_per_kcycle"
min = 3000

# Outline: 1.6:1 die from the 53% partitions, 12 um channels and the keep-out pocket (399.6 x 249.75 um)
[[goal]]
figure = "die_area_um2"
max = 99801
