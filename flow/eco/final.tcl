source $::env(FLOW_DIR)/../top/read_corners.tcl
read_db $::env(RESULTS)/repaired.odb
set ::clock_tree_built 1
set ::routing 1
source $::env(FLOW_DIR)/../top/read_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set results $::env(RESULTS)

# FILL
# As the base top: decap cells first, then fillers, in the same order, so that the rows come back as
# they were wherever no new cell stands.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# AGAINST THE START
# Cells added, removed and moved, fill apart, by name, and how many decap and filler cells differ.
set block [ord::get_db_block]
set start [dict create]
set file [open $results/start_cells.txt]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $file
set counts [dict create added 0 removed 0 moved 0 fill_added 0 fill_removed 0]
set report [open $results/eco_cells.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {![dict exists $start $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    if {!$fill} { puts $report [list added $name $master] }
  } else {
    if {[dict get $start $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
      dict incr counts [expr {$fill ? "fill_added" : "moved"}]
      if {!$fill} { puts $report [list changed $name {*}[dict get $start $name] $master {*}[$inst getLocation] [$inst getOrient]] }
      if {$fill} { dict incr counts fill_removed }
    }
    dict unset start $name
  }
}
dict for {name entry} $start {
  if {[string match DECAP* [lindex $entry 0]] || [string match FILLER* [lindex $entry 0]]} {
    dict incr counts fill_removed
  } else {
    dict incr counts removed
    puts $report [list removed $name [lindex $entry 0]]
  }
}
close $report
puts "ECO against the start: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts moved] changed in place or master; fill [dict get $counts fill_added] added,\
  [dict get $counts fill_removed] removed"

# ROUTER CHECK
detailed_route -check_only -output_drc $results/final_drc.rpt

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
source $::env(FLOW_DIR)/../top/report.tcl
