include = "signoff/l1d_top.limits.toml"
design = "designs/l1d_top.json"

# Views of the routed partition. Make passes the abstract of the placed partition instead while the
# partition is not routed.
[vars]
part_views = "build/l1d_part/views"

[files]
synth = "build/l1d_top/synth/l1d_top.v"
def = "build/l1d_top/final.def"
gds = "build/l1d_top/final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "l1d_part"
lef = "$part_views/l1d_part.lef"
gds = "build/l1d_part/6_final.gds"
lib = { slow = "$part_views/l1d_part_SS.lib", typical = "$part_views/l1d_part_TT.lib", fast = "$part_views/l1d_part_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/l1d_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/l1d_top_mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are put in after the floorplan and the chains stitched after global placement"

# PORT BUDGETS
# While the chains shift, the tester drives and strobes the functional ports like the scan ports.
[[timing.port]]
name = ["ld0_*", "ld1_*", "st_*", "fill_*", "inv_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
