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
# Decap and filler cells, which the ECO takes out where new cells go and puts back after routing, are
# not compared. M8 and M9 carry the grid alone and are compared whole. Below them the grid shares its
# layers with signal wires, which can only be told apart net by net, so the goal on nets rerouted bounds
# the wiring change there. The swept cells' names are written by scripts/frozen_except.py from the
# ECO's list of removed cells (build/l1d_top_eco/patch_cells.rpt).
[frozen]
start = "build/l1d_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    # clock_tree: the new flops
    "u_regs.u_core.way_fence*",
    # placement: the cells of the replaced cones that only the changed registers used, swept
    "_052103_", "_052107_", "_052113_", "_052116_", "_052117_", "_052119_",
    "_052121_", "_052122_", "_052123_", "_052126_", "_052127_", "_052131_",
    "_052134_", "_052135_", "_052137_", "_052140_", "_052144_", "_052145_",
    "_052146_", "_052148_", "_052149_", "_052153_", "_052154_", "_056729_",
    "_057070_", "_057071_", "_057457_", "_060524_", "_061532_", "_062216_",
    "_062220_", "_062223_", "_062226_", "_062262_", "_062263_", "_062265_",
    "_062267_", "_062269_", "_062320_", "_062325_", "_062326_", "_062327_",
    "_062328_", "_062329_", "_062330_", "_062431_", "_063995_", "_063996_",
    "_063998_", "_063999_", "_064001_", "_080683_", "load_slew234703", "load_slew235827",
    "load_slew235829", "load_slew235832", "load_slew235839", "load_slew235842", "load_slew235843", "load_slew235846",
    "load_slew235847", "load_slew235848", "load_slew235849", "load_slew235850", "load_slew247044", "load_slew247046",
    "load_slew247049", "load_slew247051", "load_slew250801", "load_slew250806", "load_slew251751", "load_slew251752",
    "max_length252657", "rebuffer254264", "rebuffer255515", "rebuffer255516", "rebuffer261195", "rebuffer261265",
    "rebuffer261683", "rebuffer261686", "rebuffer261688", "rebuffer262036", "rebuffer262037", "rebuffer262038",
    "rebuffer262084", "rebuffer262085", "rebuffer262607", "rebuffer263016", "rebuffer263409", "rebuffer263668",
    "rebuffer263905", "rebuffer264047", "rebuffer268146", "rebuffer268148", "rebuffer268204", "rebuffer268589",
    "rebuffer268599", "rebuffer268602", "rebuffer268609", "rebuffer268610", "rebuffer268885", "rebuffer269137",
    "rebuffer269169", "rebuffer269170", "remap263119", "remap263120", "remap263769", "remap263785",
    "remap263797", "remap263798", "remap263799", "remap263800", "remap263813", "remap263847",
    "remap263848", "remap263851", "remap264189", "remap264208", "remap264212", "remap264213",
    "remap264428", "remap264429", "remap264438", "remap264442", "remap264443", "remap264454",
    "remap264455", "remap264465", "remap264466", "remap264467", "remap264471", "remap264857",
    "remap267558", "remap267560", "remap267644", "remap267645", "remap267646", "remap267647",
    "remap267656", "remap267701", "remap267702", "remap267703", "remap267704", "remap267890",
    "remap268358", "remap268359", "remap268375", "remap268381", "remap268382", "remap268383",
    "remap268384", "remap268395", "remap268396", "remap268397", "remap268449", "remap268451",
    "remap268452", "remap268470", "remap268471", "remap268473", "remap268474", "remap268475",
    "remap268483", "remap268484", "remap268485", "remap268703", "remap268704", "remap268758",
    "remap268783", "remap268784", "remap268821", "remap268822", "remap269033", "remap269034",
    "remap269035", "remap269039", "remap269069", "remap269078", "remap269079",
]
reason = "clock_tree: the eight WAY_FENCE flops are new sinks, whose clock pins join the nearest leaf buffers of the ungated core clock tree; placement: the swept cells of the old cones of the changed registers are removed, and no start cell is moved"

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
