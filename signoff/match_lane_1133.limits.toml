# Match lane partition, 1.133 GHz grade: limits of the specification
# SRAM power scaled with the clock: 2.5 mW x 0.937 / 0.882
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.66

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
period_ns = 0.882
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: die 112.32 x 149.58 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16810
