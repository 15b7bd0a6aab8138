# The fenced top of release 1.3, a functional ECO on the routed top of release 1.2. It takes the top's
# limits, bump points, macros, modes, scan, structure and crossings unchanged, and its RTL and bench are
# the patched copies that make eco-sources writes.
name = "l1d_top-eco"
include = ["signoff/l1d_top.limits.toml", "signoff/l1d_top.bumps.toml", "signoff/l1d_top.common.toml"]
design = "designs/l1d_top_eco.json"

[files]
synth = "build/l1d_top_eco/synth/l1d_top.v"
def = "build/l1d_top_eco/final.def"
gds = "build/l1d_top_eco/final.gds"

# FROZEN
# The start is the routed top of release 1.2, which make still builds from the frozen RTL and scripts.
[frozen]
start = "build/l1d_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.u_core.way_fence*",     # clock_tree: the WAY_FENCE flops
]
reason = "clock_tree: the eight WAY_FENCE flops are new sinks, whose clock pins join the nearest leaf buffers of the core clock tree"

# ECO GOALS
# The specification's ECO goals: about 300 cells added (8 flops, about 260 gates and inverters, and their
# buffers), no start cell moved, and about 800 nets rerouted (the new nets, the start nets that gain or lose
# a load at a cut or a swept cell, the nets removed with the swept cells, the clock leaves and scan links).
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200
