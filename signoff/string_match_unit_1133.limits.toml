# String-match unit top level, 1.133 GHz grade: limits of the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Clocks: scan shift mode
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
period_ns = 0.882
uncertainty_ns = [0.008, 0.028]

# Clock port drivers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Ports: functional mode, the 1.067 GHz budgets scaled by 0.882 / 0.937
# and rounded against the unit
[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.353]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.443]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.443]
output_ns = [0.0, 0.443]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["match_*"]
modes = ["func"]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.443]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Ports: scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "throughput_gbps"
value = "bench_beats_per_cycle * 256 / period_ns"
min = 290.0

# Outline at RTL freeze: die 992 x 220 um, eight lanes in one row, 4.5:1
[[goal]]
figure = "die_area_um2"
max = 218300
