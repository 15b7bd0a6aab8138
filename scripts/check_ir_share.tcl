package require json

# Any error, including a report that cannot be read or a figure that is missing, ends the run with
# a non-zero status.
if {[llength $argv] != 2} {
  error "check_ir_share: give the partition's and the top's sign-off report"
}
lassign $argv part_report top_report

# TARGETS
# Sign-off measures at the workload's power; drop is linear in current, so the 1.25 times figure
# is the measured sum scaled.
set part_share 0.8
set top_share 1.6
set sum_limit 2.4
set scale 1.25
set scaled_limit 3.0

proc drop_pct {level path} {
  if {![file readable $path]} {
    error "check_ir_share: cannot read the $level report '$path'"
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir status]} {
    error "check_ir_share: $path has no result of the ir check"
  }
  if {![dict exists $report figures ir_drop_pct]} {
    error "check_ir_share: $path has no figure ir_drop_pct"
  }
  set value [dict get $report figures ir_drop_pct]
  if {![string is double -strict $value]} {
    error "check_ir_share: $path gives ir_drop_pct as '$value'"
  }
  return $value
}

set part [drop_pct partition $part_report]
set top [drop_pct top $top_report]
set sum [expr {$part + $top}]
set scaled [expr {$scale * $sum}]
set failures 0

# SHARES
foreach {name value limit} [list partition $part $part_share top $top $top_share "partition and top" $sum $sum_limit] {
  if {$value <= $limit} {
    puts [format "ok   %s drop %.3f%% at the workload's power (at most %.1f%%)" $name $value $limit]
  } else {
    incr failures
    puts [format "FAIL %s drop %.3f%% at the workload's power, over %.1f%%" $name $value $limit]
  }
}
if {$scaled <= $scaled_limit} {
  puts [format "ok   partition and top drop %.3f%% at %.2f times the workload's power (at most %.1f%%)" $scaled $scale $scaled_limit]
} else {
  incr failures
  puts [format "FAIL partition and top drop %.3f%% at %.2f times the workload's power, over %.1f%%" $scaled $scale $scaled_limit]
}

if {$failures} {
  error "check_ir_share: $failures failures"
}
puts "check_ir_share: all passed"
