# Any error, including a file that cannot be read or a chain that cannot be followed, ends the run
# with a non-zero status.
set design_file ""
if {[info exists ::env(CHECK_DESIGN)]} {
  set design_file $::env(CHECK_DESIGN)
}
if {$design_file eq "" || ![file readable $design_file]} {
  error "check_chains: cannot read '$design_file'"
}
set level part
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {top part}} {
  error "check_chains: unknown level '$level'"
}
dict set top_module top l1d_top
dict set top_module part l1d_part
dict set chain_count top 40
dict set chain_count part 10
set max_spread_pct 2.0

# DESIGN
# A database of the flow carries its own LEFs; a DEF or a netlist is read against the kit's.
set extension [file extension $design_file]
if {$extension eq ".odb"} {
  read_db $design_file
} elseif {$extension in {.def .v}} {
  read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_256x32} {
    read_lef $::env(KIT_DIR)/lef/$macro.lef
  }
  if {$level eq "top"} {
    read_lef $::env(PART_LEF)
  }
  if {$extension eq ".def"} {
    read_def $design_file
  } else {
    read_verilog $design_file
    link_design [dict get $top_module $level]
  }
} else {
  error "check_chains: '$design_file' is no .odb, .def or .v"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_chains: no design in '$design_file'"
}

# PARTITION SEGMENTS
# At the top a chain passes through one partition segment, whose length and inversions come from
# the table that this script wrote for the partition.
set segment_length {}
set segment_inversions {}
if {$level eq "top"} {
  set table_file $::env(CHAIN_PART_TABLE)
  set table [open $table_file]
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[scan $line "%d %d %d" chain length inversions] != 3} {
      error "check_chains: cannot read the line '$line' of $table_file"
    }
    dict set segment_length $chain $length
    dict set segment_inversions $chain $inversions
  }
  close $table
  if {[dict size $segment_length] != [dict get $chain_count part]} {
    error "check_chains: $table_file holds [dict size $segment_length] segments"
  }
}

# CHAIN ELEMENTS
# From a net, the next element of a chain is a scan input, a lockup latch, a partition's scan input
# or a scan output port, reached directly or through buffers and inverters that repair may have put in,
# the kit's clock inverters (CKINVDC) among them.
# Repair puts up to 33 buffers on a long hop at the top, so they are followed without a count
# limit. A net reached twice is a loop, and a buffer or inverter whose output drives nothing is a
# dead end.
proc next_elements {start} {
  set found {}
  set visited [dict create [$start getName] 1]
  set pending [list [list $start 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $iterm $parity]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $iterm $parity]
      } elseif {$master eq "l1d_part" && [string match scan_in* $pin]} {
        lappend found [list segment $iterm $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          error "check_chains: [$inst getName] on net [$net getName] is a dead end, its output is open"
        }
        set next [$output getNet]
        if {[llength [$next getITerms]] < 2 && [llength [$next getBTerms]] == 0} {
          error "check_chains: [$inst getName] on net [$net getName] is a dead end, net [$next getName] has no load"
        }
        if {[dict exists $visited [$next getName]]} {
          error "check_chains: buffers from net [$start getName] loop back to net [$next getName] at [$inst getName]"
        }
        dict set visited [$next getName] 1
        lappend pending [list $next [expr {$kind in {INV CKINV} ? 1 - $parity : $parity}]]
      }
    }
  }
  return $found
}

proc output_net {inst pins} {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  error "check_chains: [$inst getName] drives no chain net"
}

# TRACE
set chains [dict get $chain_count $level]
set on_chain [dict create]
set lengths {}
set rows {}
set segments_used {}
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "check_chains: scan_in\[$chain\] is missing or open"
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set latches 0
  set segments 0
  set first ""
  set last ""
  while 1 {
    set elements [next_elements $net]
    if {[llength $elements] != 1} {
      set names [lmap element $elements {[[lindex $element 1] getName]}]
      error "check_chains: chain $chain forks or stops at net [$net getName] after $length flops: $names"
    }
    lassign [lindex $elements 0] kind element parity
    incr inversions $parity
    if {$kind eq "port"} {
      if {[$element getName] ne "scan_out\[$chain\]"} {
        error "check_chains: chain $chain ends at [$element getName]"
      }
      break
    }
    set inst [$element getInst]
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$inst getName]]} {
        error "check_chains: flop [$inst getName] is on chain $chain and on chain [dict get $on_chain [$inst getName]]"
      }
      dict set on_chain [$inst getName] $chain
      if {$first eq ""} { set first [$inst getName] }
      set last [$inst getName]
      incr length
      lassign [output_net $inst {QN Q}] net inverted
      incr inversions $inverted
    } elseif {$kind eq "latch"} {
      incr latches
      lassign [output_net $inst {Q}] net inverted
    } else {
      regexp {scan_in\[(\d+)\]} [[$element getMTerm] getName] -> segment
      incr length [dict get $segment_length $segment]
      incr inversions [dict get $segment_inversions $segment]
      incr segments
      lappend segments_used "[$inst getName] $segment"
      lassign [output_net $inst [list "scan_out\[$segment\]"]] net inverted
    }
  }
  lappend lengths $length
  lappend rows [list $chain $length $inversions $latches $segments $first $last]
  puts "chain $chain: $length flops, $inversions inversions, $latches lockup latches, $segments partition segments"
}

# COVERAGE
# Every scan flop is on exactly one chain.
set scan_flops 0
set missing 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    incr missing
    if {$missing <= 5} { puts "FAIL scan flop [$inst getName] is on no chain" }
  }
}
if {$missing} {
  incr failures
  puts "FAIL $missing of $scan_flops scan flops are on no chain"
} else {
  puts "ok   all $scan_flops scan flops of this level are on the $chains chains"
}

# SEGMENTS
# At the top each chain crosses exactly one partition, and every segment of the four is used.
if {$level eq "top"} {
  set crossings [lmap row $rows {lindex $row 4}]
  set distinct [llength [lsort -unique $segments_used]]
  if {[lsort -unique $crossings] eq {1} && $distinct == 4 * [dict get $chain_count part]} {
    puts "ok   every chain crosses one partition, and all $distinct segments are used"
  } else {
    incr failures
    puts "FAIL chains cross [lsort -unique $crossings] partitions each, and $distinct segments are used"
  }
}

# BALANCE
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
if {$spread <= $max_spread_pct} {
  puts [format "ok   %d chains of %d to %d flops, %.2f%% apart" $chains $shortest $longest $spread]
} else {
  incr failures
  puts [format "FAIL %d chains of %d to %d flops, %.2f%% apart, over %.0f%%" $chains $shortest $longest $spread $max_spread_pct]
}

# TABLES
# The chain table feeds the top's trace, and the bench include feeds the shift simulation.
if {[info exists ::env(CHAIN_TABLE)]} {
  set table [open $::env(CHAIN_TABLE) w]
  puts $table "# chain length inversions latches segments first last"
  foreach row $rows {
    puts $table [join $row " "]
  }
  close $table
}
if {[info exists ::env(CHAIN_BENCH)]} {
  set include [open $::env(CHAIN_BENCH) w]
  puts $include "// Written by scripts/check_chains.tcl from $design_file."
  puts $include "localparam integer CHAINS = $chains;"
  puts $include "localparam integer LONGEST = $longest;"
  puts $include "localparam integer LENGTH \[0:CHAINS-1\] = '{[join [lmap row $rows {lindex $row 1}] {, }]};"
  puts $include "localparam integer INVERSIONS \[0:CHAINS-1\] = '{[join [lmap row $rows {lindex $row 2}] {, }]};"
  close $include
}
if {[info exists ::env(CHAIN_NETLIST)]} {
  write_verilog $::env(CHAIN_NETLIST)
}

if {$failures} {
  error "check_chains: $failures failures"
}
puts "check_chains: all passed"
