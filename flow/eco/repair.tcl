source $::env(FLOW_DIR)/../top/read_corners.tcl
read_db $::env(RESULTS)/routed.odb
set ::clock_tree_built 1
set ::routing 1
source $::env(FLOW_DIR)/../top/read_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set results $::env(RESULTS)

# WHAT MAY CHANGE
# The repair sizes and moves the new cells and buffers the new and changed nets. Every start cell is
# held and locked in place, and so is every net that the patch left alone, the clock tree with them.
set new_cells [dict create]
set file [open $results/patch_cells.rpt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set new_cells [lindex $line 1] 1
  }
}
close $file
set free_nets [dict create]
set file [open $results/patch_nets.txt]
while {[gets $file name] >= 0} {
  dict set free_nets $name 1
}
close $file
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[dict exists $free_nets [$net getName]]} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "ECO repair may change [dict size $new_cells] cells; $held_nets nets are held"

# CHANGED ENDS
set ends {}
set file [open $results/patch_ends.txt]
while {[gets $file line] >= 0} {
  lassign $line cell pin
  lappend ends [get_pins -of_objects [get_cells [[$block findInst $cell] getName]] -filter "name == $pin"]
}
close $file
set ends [concat {*}$ends]

proc report_ends {file_name} {
  set file [open $file_name w]
  foreach corner {slow fast} {
    puts $file [format "%s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  close $file
  report_checks -to $::ends -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $file_name
  report_checks -to $::ends -path_delay min -group_path_count 5 -digits 1 >> $file_name
}

# REPAIR
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
report_ends $results/repair_before.rpt
source $::env(ROUTED_REPAIR)
routed_repair 0 5 $::env(KIT_DIR)/rcx_patterns.rules [list -output_drc $results/repair_drc.rpt \
  -droute_time_limit 1500 -bottom_routing_layer M2 -top_routing_layer M7] 1
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules

# VT SWAPS
# Where sizing the new cells leaves a changed end short at SS, the cells on its worst paths, start cells
# among them, go to the SLVT cell of the same function and size. The footprint and pins stay, so no
# wire changes. The swaps go on to a margin of 10 ps, since this estimate and the final extraction
# can part by a few picoseconds.
set swap_margin 10
set swapped {}
for {set round 0} {$round < 8} {incr round} {
  if {[sta::worst_slack -max -corner slow] >= $swap_margin} break
  set found 0
  foreach path_end [find_timing_paths -to $ends -path_delay max -corner slow -group_path_count 400 \
      -endpoint_path_count 40 -unique_paths_to_endpoint -slack_max $swap_margin] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [string match "clk*" [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} continue
      if {[string match "SDF*" $master] || [string match "DFF*" $master] || [string match "ICG*" $master]} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      $inst setDoNotTouch 0
      $inst swapMaster $faster
      $inst setDoNotTouch 1
      set kind [expr {[dict exists $new_cells [$inst getName]] ? "new" : "start"}]
      lappend swapped "$kind [$inst getName] $master [$faster getName]"
      incr found
    }
  }
  if {!$found} break
}
set file [open $results/vt_swaps.rpt w]
puts $file [join $swapped "\n"]
close $file
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "*_ASAP7_75t_*" $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match "*_ASAP7_75t_SL" $master]} { incr slvt }
}
set start_swaps [llength [lsearch -all $swapped "start *"]]
puts [format "ECO vt swaps %d (%d start cells), SLVT %d of %d cells (%.1f%%)" [llength $swapped] \
  $start_swaps $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.25 * $cells} {
  puts "FAIL eco: SLVT share above 25%"
  exit 1
}
report_ends $results/repair_after.rpt

# The holds served this repair alone, so none goes into the database.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $results/repaired.odb
