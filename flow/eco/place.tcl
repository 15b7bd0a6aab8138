source $::env(FLOW_DIR)/../top/read_design.tcl
read_db $::env(RESULTS)/patched.odb
set block [ord::get_db_block]
set results $::env(RESULTS)

# NEW CELLS
set new_cells {}
set file [open $results/patch_cells.rpt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    lappend new_cells [$block findInst [lindex $line 1]]
  }
}
close $file
set start {}
foreach inst $new_cells {
  dict set start [$inst getName] [$inst getLocation]
}

# FILL OFF
# The final stage fills the rows again in the same order, so the decap and filler cells come back
# unchanged wherever no new cell stands.
remove_fillers

# LEGALIZATION
# Only the new cells move. Every start cell is locked while the new ones find legal sites beside the
# places that their nets gave them.
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# DISPLACEMENT
set total 0.0
set largest 0.0
foreach inst $new_cells {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set moved [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
  set total [expr {$total + $moved}]
  if {$moved > $largest} {
    set largest $moved
    set farthest [$inst getName]
  }
}
puts [format "ECO %d new cells legalized, %.1f um on average, at most %.1f um (%s)" [llength $new_cells] \
  [expr {$total / [llength $new_cells]}] $largest $farthest]

write_db $results/placed.odb
