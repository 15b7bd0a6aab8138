source $::env(FLOW_DIR)/../top/read_corners.tcl
read_db $::env(RESULTS)/placed.odb
set ::clock_tree_built 1
set ::routing 1
source $::env(FLOW_DIR)/../top/read_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set results $::env(RESULTS)

# NETS TO ROUTE
# Every net whose pins changed in the patch, and every net of a new cell, which the placement moved.
set nets [dict create]
set file [open $results/patch_nets.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
close $file
set file [open $results/patch_cells.rpt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "added"} continue
  foreach iterm [[$block findInst [lindex $line 1]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
close $file

# INCREMENTAL GLOBAL ROUTE
# The patch and the placement ran in sessions of their own, so each changed net's pins are joined again
# here, inside the incremental session, for the global router to see the change. Their old wires go.
global_route -start_incremental
set wired 0
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
global_route -end_incremental
puts "ECO [dict size $nets] nets to route, $wired of them had wires"
write_db $results/global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 3000 -verbose 1

write_db $results/routed.odb
