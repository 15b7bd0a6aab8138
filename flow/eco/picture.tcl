set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x34.lef
read_lef $::env(PART_LEF)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# NEW CELLS
# Each is picked out, and the picture takes in all of them with 10 um around.
set file [open $::env(ECO_CELLS)]
set boxes {}
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "added"} continue
  set inst [$block findInst [lindex $line 1]]
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  gui::highlight_inst [$inst getName] 0
}
close $file
set margin [ord::microns_to_dbu 10]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]
set area [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]
puts "picture of $area um"

# Wires are hidden, so that the cells and the picked ones show.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.1 {*}$hidden $::env(PICTURE)
exit
