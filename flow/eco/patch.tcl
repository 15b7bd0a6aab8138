source $::env(FLOW_DIR)/../top/read_design.tcl
read_db $::env(BASE_DB)
source $::env(FLOW_DIR)/netlist.tcl
source $::env(FLOW_DIR)/simulate.tcl
source $::env(FLOW_DIR)/layout_edits.tcl
set block [ord::get_db_block]
set results $::env(RESULTS)

# START CELLS
# Every cell of the start with its place, against which the finished layout is counted.
set file [open $results/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $file

# TIMING
# Arrivals at the slow corner on the extracted wires choose among the layout nets that can serve.
set ::clock_tree_built 1
set ::routing 1
source $::env(FLOW_DIR)/../top/read_constraints.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules

# NETLISTS
read_cell_functions [lsearch -all -inline $::env(SLOW_LIBS) *_RVT_*]
set proven_changes [read_proof_findings [glob -nocomplain $results/proof_*.txt]]
read_layout_netlist layout $block
read_netlist base $::env(BASE_NETLIST)
read_netlist eco $::env(ECO_NETLIST)
foreach tag {layout base eco} {
  start_simulation $tag
}
set layout_points [endpoints layout]

# The base netlist must agree with the layout at every endpoint, or the comparison below cannot be
# trusted to find the change alone.
set base_differs [differing_endpoints layout $layout_points base [endpoints base]]
if {[dict size $base_differs]} {
  foreach key [lrange [dict keys $base_differs] 0 19] {
    puts "base [dict get $base_differs $key] $key"
  }
  error "eco: the base netlist and the layout differ at [dict size $base_differs] endpoints"
}
puts "ECO base netlist and layout agree at [dict size $layout_points] endpoints"

# CHANGED ENDPOINTS
set eco_points [endpoints eco]
set differing [differing_endpoints layout $layout_points eco $eco_points]
foreach key $proven_changes {
  if {![dict exists $eco_points $key]} {
    error "eco: the proof names $key, which the new netlist lacks"
  }
  if {![dict exists $differing $key]} {
    dict set differing $key [expr {[dict exists $layout_points $key] ? "changed" : "new"}]
    puts "ECO endpoint $key changes by the proof alone"
  }
}
set count [dict create new 0 changed 0 gone 0]
foreach key [lsort -dictionary [dict keys $differing]] {
  set kind [dict get $differing $key]
  dict incr count $kind
  puts "ECO endpoint $kind $key"
}
puts "ECO endpoints: [dict get $count new] new, [dict get $count changed] changed, [dict get $count gone] gone"
if {[dict size $differing] == 0} {
  error "eco: the netlists compute the same at every endpoint, so there is nothing to change"
}

# LAYOUT NETS BY FUNCTION
index_layout_nets

# NEW REGISTERS
# Each new register of the netlist is made under its own name, near the registers of its module, as
# the scan flop of its size unless it belongs to the TAP.
set new_registers {}
dict for {key kind} $differing {
  if {$kind ne "new"} continue
  lassign [dict get $eco_points $key] point_kind cell pin
  if {$cell ni $new_registers} {
    lappend new_registers $cell
  }
}
foreach cell [lsort -dictionary $new_registers] {
  add_register $cell
}

# Registers that the new netlist no longer has would have to leave their chains first.
if {[dict get $count gone]} {
  error "eco: [dict get $count gone] endpoints are gone from the new netlist, which this stage does not handle"
}

# NEW CONES
# Each changed endpoint takes the net of its new function. A net whose function the layout already
# computes is taken from the layout, the copy that reaches the endpoint first; the rest is copied
# from the netlist.
foreach key [lsort -dictionary [dict keys $differing]] {
  lassign [dict get $eco_points $key] point_kind cell pin net
  connect_endpoint $cell $pin [map_net $net [endpoint_anchor $cell]]
}

# PLACES, CHAINS AND CLOCKS
place_new_cells
foreach cell [lsort -dictionary $new_registers] {
  join_clock_tree $cell
  join_scan_chain $cell
}

# SWEEP
# Cells left without a load go, and then the cells that served only them.
sweep_dead_cells

# REPORTS
report_edits $results/patch_cells.rpt $results/patch_nets.txt
set file [open $results/patch_ends.txt w]
foreach key [lsort -dictionary [dict keys $differing]] {
  lassign [dict get $eco_points $key] point_kind cell pin
  puts $file [list [[layout_inst [dict get $::eco::by_key [register_key $cell]]] getName] $pin]
}
close $file
write_db $results/patched.odb
