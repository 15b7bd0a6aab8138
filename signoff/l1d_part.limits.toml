kind = "block"
kit = "asap7"
cells = 124000                  # twice the partition's estimate of 62,000

[limits]
ir_drop_pct = 0.8               # the partition's share of 3% at 1.25 times the workload's power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# POWER FOR IR DROP
# Activity comes from the workload run's full-load window, which the bench prints as FIGURE lines.
# The macro views give 3.18 mW per macro at the workload (their fixed clock energy, typical corner
# only), above the 2.5 mW (256x64) and 1.5 mW (256x32) that the IR drop must count, so no macro_mw
# is added to them. The project's own check holds every macro at or above its figure.
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# OUTLINE
# Macros and cells at 62% of the core, on the row grid, with the core margin: 240.35 x 121.50 um at the
# first synthesis, and about 1% for the row and site rounding.
[[goal]]
figure = "die_area_um2"
max = 29500
