set_thread_count $::env(THREADS)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_DIR)
file mkdir $out

# LIBRARIES
# One corner a session. The netlist and the parasitics need none.
if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]

# NETLISTS
# The logical netlist leaves out the fillers and tap cells, which carry only the rails. The one with
# supply pins keeps the tap cells for power-aware simulation and LVS. Both leave out the fillers,
# which hold no device, since the top's fill alone counts millions of them.
if {"netlist" in $views} {
  set fillers {}
  set taps {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[string match FILLER* $master]} { lappend fillers $master }
    if {[regexp {^(TAPCELL|DECAP)} $master]} { lappend taps $master }
  }
  write_verilog -remove_cells [concat $fillers $taps] $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $out/${design}_pg.v
}

# WEST EDGE PIN ORDER
# Every pin on the die's west edge, north to south, as the router left them.
if {"pins" in $views} {
  set dbu [$block getDbUnitsPerMicron]
  set west [[$block getDieArea] xMin]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] != $west} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend rows [list $y [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]]
      }
    }
  }
  if {![llength $rows]} {
    error "handoff: no pin lies on the west edge of $design"
  }
  set file [open $out/west_pins.txt w]
  puts $file [format "%-5s %-28s %-7s %10s  %s" order pin dir y_um layer]
  set order 0
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row y name direction layer
    puts $file [format "%-5d %-28s %-7s %10.3f  %s" [incr order] $name $direction $y $layer]
  }
  close $file
  puts "handoff: $order pins on the west edge of $design"
}

# PARASITICS
# The kit's extraction rules hold a single model, so every corner's file carries the same wires.
if {"spef" in $views} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $out/${design}_$::env(HANDOFF_CORNER).spef
}

# CONSTRAINTS
# Each mode as the sign-off reads it on this layout: propagated clocks, and the port budgets
# against the mean arrival of the built tree, so that the file names its reference register.
if {"sdc" in $views} {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $out/${design}_$::env(HANDOFF_MODE).sdc
}

# TIMING MODEL
# One corner a session, since with several loaded the fast model takes the slow delays. The chip
# drives the ports with its own cells, so the model is written without the driving cell that the
# constraints set on every input, and no driver's delay can reach its arcs. set_driving_cell does
# nothing while the constraints are read.
if {"model" in $views} {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
  }
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $design -cell_name $design $out/${design}_$::env(HANDOFF_CORNER).lib
}

# ABSTRACT
# Pins, supply pins and every routing layer in use blocked over the die, as for the partition.
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
