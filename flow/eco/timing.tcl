source $::env(FLOW_DIR)/../top/read_corners.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
set ::routing 1
source $::env(FLOW_DIR)/../top/read_constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# One extraction serves both corners, since the kit's rules hold a single model. Read back for each
# corner, as the sign-off reads them.
set spef $::env(TIMING_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# WHOLE DESIGN
foreach corner {slow fast} {
  puts [format "TIMING %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# CHANGED ENDS
# The data pins of the registers that the ECO changed or added, as the patch listed them.
set pins {}
set file [open $::env(TIMING_ENDS)]
while {[gets $file line] >= 0} {
  lassign $line cell pin
  set inst [$block findInst $cell]
  if {$inst ne "NULL"} {
    lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
  }
}
close $file
set pins [concat {*}$pins]
puts "TIMING [llength $pins] changed ends"
foreach corner {slow fast} {
  puts "TIMING changed ends $corner"
  report_checks -to $pins -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -to $pins -path_delay min -corner $corner -group_path_count 3 -digits 1
}
