# Any error, including an input that is missing or cannot be read, ends the run with a non-zero status.
foreach name {FLAT_DESIGN FLAT_NETLISTS FLAT_LIBS FLAT_SPEF FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_REPORTS} {
  if {![info exists ::env($name)]} {
    error "flat_timing: $name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set parts [expr {[info exists ::env(FLAT_PARTS)] ? $::env(FLAT_PARTS) : {}}]
set inputs [concat $::env(FLAT_NETLISTS) $::env(FLAT_LIBS) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
if {[llength $parts]} {
  lappend inputs $::env(FLAT_PART_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: cannot read '$file'"
  }
}
set_thread_count $::env(THREADS)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# PENDING
# A negative slack that signoff/pending lists under the key flat_timing is reported and does not fail.
# With nothing open the project keeps no such file.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s} $line -> key]} { lappend pending $key }
  }
  close $file
}

# LIBRARIES
# The cells of one corner a session, and the SRAM macros, whose single view serves every corner.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
set typical_only [lsort -unique [lmap cell [get_lib_cells -quiet */fakeram*] { get_name $cell }]]
puts "note: the SRAM views ([join $typical_only {, }]) are typical-only; their delays carry 10% derates and every figure here is an estimate"

# NETLISTS
# Both levels' netlists linked into one design, with no LEF, for timing alone.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_DESIGN)

# Every copy of the partition must be in the netlist, and nothing else may be left as a box.
if {[llength $parts]} {
  set copies [get_cells -quiet -filter "ref_name == $::env(FLAT_PART_CELL)" *]
  set found [lsort [lmap cell $copies { get_full_name $cell }]]
  if {$found ne [lsort $parts]} {
    error "flat_timing: the netlist holds the $::env(FLAT_PART_CELL) instances {$found}, not {$parts}"
  }
}
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes [get_property $cell ref_name]
  }
}
if {[llength $boxes]} {
  error "flat_timing: [llength $boxes] cells have no timing view ([lsort -unique $boxes])"
}

# PARASITICS
# The top's own nets end at the partitions' pins, and each copy of the partition gets the
# partition's parasitics under its own instance name.
read_spef $::env(FLAT_SPEF)
foreach part $parts {
  read_spef -path $part $::env(FLAT_PART_SPEF)
}

# A driver without parasitics is timed without wire, so more than a few such nets fail the run.
# Drivers with no load, such as the unused carry of a full adder, have no wire to annotate.
set unannotated_limit 5
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net]} {
    set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts "parasitics: [llength $unannotated] loaded drivers unannotated (at most $unannotated_limit), $unloaded drivers without load"
foreach name [lrange $unannotated 0 9] {
  puts "  $name"
}
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded drivers have no parasitics"
}

# CONSTRAINTS
# The mode's SDC as the sign-off reads it, on the built trees. The partitions' SRAMs get the 10%
# derates of a typical-only view here, since only the partition's own SDC gives them otherwise.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The SDC counts the top's port delays from the register nearest the mean clock arrival. The top's
# sign-off reads each partition as a block, so its mean takes in the top's registers alone. The
# partitions' clock roots are cut while the SDC is read, so that flat timing counts from the same one.
set part_clock_roots {}
foreach part $parts {
  lappend part_clock_roots {*}[get_pins -of_objects [get_nets $part/clk]]
}
if {[llength $part_clock_roots]} {
  set_disable_timing $part_clock_roots
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  set reference [dict create {*}[at_mean_arrival [get_name $clock]]]
  if {[dict exists $reference -reference_pin]} {
    set pin [dict get $reference -reference_pin]
    puts [format "note: ports of %s count from %s, clock arrival %.1f ps" [get_name $clock] [get_full_name $pin] \
      [get_property $pin arrival_max_rise]]
  }
}
if {[llength $part_clock_roots]} {
  unset_disable_timing $part_clock_roots
}
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PARTITION EXCEPTIONS
# The top's SDC names no pin inside a partition, so each copy takes the exceptions of the partition's
# own SDC here. Outside shift, the scan inputs' setup is dropped, since scan_en is low, and the reset
# bypass into every register but the boundary reset register may take a second cycle.
if {$mode ne "shift"} {
  set data_pins [all_registers -data_pins]
  foreach part $parts {
    set_false_path -setup -through [get_pins $part/scan_in*]
    set bypass_ends {}
    foreach pin $data_pins {
      set name [get_full_name $pin]
      if {[string match $part/* $name] && ![string match $part/rst_q* $name]} { lappend bypass_ends $pin }
    }
    set_multicycle_path -setup 2 -through [get_pins $part/rst_n] -to $bypass_ends
    set_multicycle_path -hold 1 -through [get_pins $part/rst_n] -to $bypass_ends

    # The top bounds its rst_n port by one core cycle with set_max_delay, which outranks a multicycle
    # path, so the bypass from that port gets its second cycle as a narrower bound of its own.
    if {[llength [get_ports -quiet rst_n]]} {
      set_max_delay [expr {2 * [get_property [get_clocks clk] period]}] -ignore_clock_latency \
        -from [get_ports rst_n] -through [get_pins $part/rst_n] -to $bypass_ends
    }
  }
}

# SLACK
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained

set figures [dict create]
foreach {kind path_delay} {setup max hold min} {
  set slack [sta::worst_slack -$path_delay]
  if {$slack == 0} { set slack 0.0 }
  set tns [sta::total_negative_slack -$path_delay]
  set failing [sta::endpoint_violation_count $path_delay]
  dict set figures $kind [list $slack $tns $failing]
  if {$slack > 1e20} {
    fail "no $kind check is timed in $mode at $corner"
  } elseif {$slack >= 0} {
    puts [format "ok   %s slack %.1f ps in %s at %s" $kind $slack $mode $corner]
  } elseif {"flat_timing" in $pending} {
    puts [format "open %s slack %.1f ps in %s at %s, %d endpoints, listed as flat_timing among the open items" \
      $kind $slack $mode $corner $failing]
  } else {
    fail [format "%s slack %.1f ps in %s at %s, %d endpoints" $kind $slack $mode $corner $failing]
  }
}

# REPORTS
# A one-line figure for the table, then the ten worst paths of each check and the unconstrained endpoints.
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set summary [open $report_dir/${corner}_$mode.txt w]
lassign [dict get $figures setup] setup_slack setup_tns setup_failing
lassign [dict get $figures hold] hold_slack hold_tns hold_failing
set row [format "%-6s %-6s %10.1f %11.1f %7d %10.1f %11.1f %7d %13d" $corner $mode $setup_slack $setup_tns \
  $setup_failing $hold_slack $hold_tns $hold_failing $unconstrained]
puts $summary $row
close $summary
puts "FLAT $row"

set paths $report_dir/${corner}_${mode}_paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 >> $paths
set file [open $paths a]
puts $file $unconstrained_text
close $file

if {$failures} {
  error "flat_timing: $failures failures"
}
puts "flat_timing: $mode at $corner passed"
