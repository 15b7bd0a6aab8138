# The bump feed points are written by scripts/bump_sources.py (make bump-sources). The macros, modes,
# scan, structure and crossings stand in a file of their own, which release 1.3's ECO configuration
# includes too.
include = ["signoff/l1d_top.limits.toml", "signoff/l1d_top.bumps.toml", "signoff/l1d_top.common.toml"]
design = "designs/l1d_top.json"

[files]
synth = "build/l1d_top/synth/l1d_top.v"
def = "build/l1d_top/final.def"
gds = "build/l1d_top/final.gds"
