kind = "block"
kit = "asap7"
cells = 70000                   # twice the top's own estimate of 35,000

[limits]
ir_drop_pct = 1.6               # the top's share of 3% at 1.25 times the workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# POWER FOR IR DROP
# Activity comes from the workload run's full-load window, which the bench prints as FIGURE lines.
# The tag macro view gives about 3.2 mW per macro at the workload (its fixed clock energy, typical
# corner only), above the 1.5 mW that the IR drop must count, so no macro_mw is added to it. Each
# partition counts with its own run's power. The project's own check holds every macro at or above
# its figure.
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk", "hclk", "tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["ld0_*", "ld1_*", "st_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
load_ff = 5.0

[[timing.port]]
name = ["fill_*", "inv_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
load_ff = 10.0

[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_loads_per_kcycle"
min = 1980

[[goal]]
figure = "bench_stores_per_kcycle"
min = 990

# OUTLINE
# A square of two partition widths and three 10 um channels: 510.7 x 510.7 um.
[[goal]]
figure = "die_area_um2"
max = 261000
