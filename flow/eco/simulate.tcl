# SIMULATION OF CONES
# Every boundary output (a register, latch, clock gate, macro or partition pin, or an input port)
# takes the same random words in every netlist, drawn from its name, and the gates are run on 63
# patterns a word. Two nets whose words agree compute the same function of the boundary, but for
# conditions that no pattern met, which the proof after each round of the patch finds.
namespace eval ::sim {
  variable word_count 96
  variable functions
  variable compiled
  variable boundary
  variable shared
  variable forced
  array set functions {}
  array set compiled {}
  array set boundary {}
  array set shared {}
  array set forced {}
}

# CELL FUNCTIONS
# The kit's thresholds share their functions, so the RVT libraries serve every cell.
proc read_cell_functions {libraries} {
  foreach path $libraries {
    set file [open $path rb]
    if {[file extension $path] eq ".gz"} {
      zlib push gunzip $file
    }
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
      if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} continue
      if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set ::sim::functions($cell/$pin) $function
      }
    }
    close $file
  }
  puts "simulation: [array size ::sim::functions] cell output functions"
}

proc function_proc {master pin} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_R} twin
  set key $twin/$pin
  if {[info exists ::sim::compiled($key)]} {
    return $::sim::compiled($key)
  }
  if {![info exists ::sim::functions($key)]} {
    error "eco: no function for pin $pin of $master"
  }
  set function [string trim $::sim::functions($key)]
  set name ::sim::cell_[llength [array names ::sim::compiled]]
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  if {$function in {0 1}} {
    proc $name {} [list lrepeat $::sim::word_count [expr {$function eq "1" ? -1 : 0}]]
  } else {
    set expression [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
    set loops ""
    foreach input $inputs {
      append loops " $input \$$input"
    }
    proc $name $inputs "lmap$loops {expr {$expression}}"
  }
  set ::sim::compiled($key) [list $name $inputs]
  return $::sim::compiled($key)
}

# BOUNDARY WORDS
# Drawn from a seed that the name gives, so that the order in which nets are asked for is of no account.
# Random words almost never meet a wide compare or a row of all ones, so the last half of the words is
# drawn from two words shared by all names: in turn by the whole name, by its bus, so that each bus is
# all ones or all zeros in each pattern, and by the bus with every index taken out, so that all rows
# of an array agree.
proc random_word {} {
  return [expr {(int(rand() * 2147483648.0) << 32) | (int(rand() * 2147483648.0) << 1) | int(rand() * 2.0)}]
}

proc boundary_words {name} {
  if {![info exists ::sim::boundary($name)]} {
    set shared_start [expr {$::sim::word_count / 2}]
    expr {srand([zlib crc32 $name] % 2147483646 + 1)}
    set words {}
    for {set i 0} {$i < $shared_start} {incr i} {
      lappend words [random_word]
    }
    regsub {\[[0-9]+\]( [A-Za-z0-9_]+)?$} $name {\1} bus
    regsub -all {\[[0-9]+\]} $name {} array
    set groups [list $name $bus $array]
    for {set i $shared_start} {$i < $::sim::word_count} {incr i} {
      set group [lindex $groups [expr {$i % 3}]]
      lappend words [lindex [shared_words $i] [expr {[zlib crc32 "$group/$i"] % 2}]]
    }
    if {[info exists ::sim::forced($name)]} {
      foreach {word bit value} $::sim::forced($name) {
        set mask [expr {1 << $bit}]
        lset words $word [expr {$value ? [lindex $words $word] | $mask : [lindex $words $word] & ~$mask}]
      }
    }
    set ::sim::boundary($name) $words
  }
  return $::sim::boundary($name)
}

# PROOF FINDINGS
# The equivalence proof of an earlier round names the points that differ and, for each, the values that
# show it. Each such case becomes one pattern, bit by bit from the first word on, and its points count as
# changed whatever the signatures say. A register's value is that of its output pin, QN.
proc read_proof_findings {files} {
  set changed {}
  set offset 0
  foreach path $files {
    set file [open $path]
    set patterns 0
    while {[gets $file line] >= 0} {
      if {[regexp {^changed (.+)$} $line -> key]} {
        lappend changed $key
      } elseif {[regexp {^value ([0-9]+) (register|port|pin) (.+) ([01])$} $line -> pattern kind name value]} {
        set index [expr {$offset + $pattern}]
        set patterns [expr {max($patterns, $pattern + 1)}]
        switch $kind {
          register { set boundary "out $name QN" }
          port { set boundary "port $name" }
          pin { set boundary "out $name" }
        }
        lappend ::sim::forced($boundary) [expr {$index / 63}] [expr {$index % 63}] $value
      }
    }
    close $file
    incr offset $patterns
  }
  if {$offset > 63 * $::sim::word_count / 2} {
    error "eco: the proofs give $offset patterns, more than the random half of the words holds"
  }
  puts "simulation: [llength [lsort -unique $changed]] points and $offset patterns from earlier proofs"
  return [lsort -unique $changed]
}

proc shared_words {index} {
  if {![info exists ::sim::shared($index)]} {
    expr {srand($index + 1)}
    set ::sim::shared($index) [list [random_word] [random_word]]
  }
  return $::sim::shared($index)
}

# The words of a net, from its driver back to the boundary.
proc net_words {tag net} {
  upvar #0 ::sim::${tag}::words words
  if {[info exists words($net)]} {
    return $words($net)
  }
  upvar #0 ::netlist::${tag}::driver driver
  upvar #0 ::netlist::${tag}::master master
  upvar #0 ::netlist::${tag}::connections connections
  if {![info exists driver($net)]} {
    set result [boundary_words "open $tag $net"]
  } else {
    lassign $driver($net) cell pin
    if {$cell eq "PORT"} {
      set result [boundary_words "port $pin"]
    } elseif {[is_boundary $master($cell)]} {
      set result [boundary_words "out [register_key $cell] $pin"]
    } else {
      lassign [function_proc $master($cell) $pin] function inputs
      set pin_nets [dict create {*}$connections($cell)]
      set arguments {}
      foreach input $inputs {
        if {[dict exists $pin_nets $input]} {
          lappend arguments [net_words $tag [dict get $pin_nets $input]]
        } else {
          lappend arguments [boundary_words "open $tag $cell $input"]
        }
      }
      set result [$function {*}$arguments]
    }
  }
  set words($net) $result
  return $result
}

proc start_simulation {tag} {
  namespace eval ::sim::$tag {
    variable words
  }
  array unset ::sim::${tag}::words
  array set ::sim::${tag}::words {}
}

proc is_constant {words} {
  return [expr {[lsort -unique $words] in {0 -1}}]
}

# ENDPOINTS
# Each input of a boundary cell but its clock, and each output port, with the words of its net.
# Scan inputs, lockup latches, the partitions' scan inputs and the scan outputs carry the chains,
# which synthesis leaves out, so they are left out on both sides.
proc is_scan_endpoint {master pin} {
  if {[string match SDF* $master] && $pin in {SE SI}} { return 1 }
  if {[string match DLL* $master]} { return 1 }
  if {$master eq "l1d_part" && [string match scan_in* $pin]} { return 1 }
  if {[string match scan_out* $pin]} { return 1 }
  return 0
}

proc endpoints {tag} {
  upvar #0 ::netlist::${tag}::master master
  upvar #0 ::netlist::${tag}::connections connections
  upvar #0 ::netlist::${tag}::ports ports
  set found {}
  foreach cell [array names master] {
    if {![is_boundary $master($cell)]} continue
    foreach {pin net} $connections($cell) {
      if {[pin_direction $master($cell) $pin] eq "OUTPUT" || [is_scan_endpoint $master($cell) $pin]} continue
      set kind [expr {[is_clock_pin $pin] ? "clock" : "data"}]
      dict set found "[register_key $cell] $pin" [list $kind $cell $pin $net]
    }
  }
  upvar #0 ::netlist::${tag}::port_net port_net
  foreach port [array names ports] {
    if {$ports($port) ne "output" || [is_scan_endpoint PORT $port]} continue
    dict set found "port $port" [list data PORT $port $port_net($port)]
  }
  return $found
}

# Endpoints of the second design that are new, or whose data differ from the first design's.
# Clock pins are compared by the boundary output that drives them through buffers.
proc differing_endpoints {first first_points second second_points} {
  set differing {}
  dict for {key point} $second_points {
    lassign $point kind cell pin net
    if {$kind eq "clock"} continue
    if {![dict exists $first_points $key]} {
      dict set differing $key new
      continue
    }
    set first_net [lindex [dict get $first_points $key] 3]
    if {[net_words $first $first_net] ne [net_words $second $net]} {
      dict set differing $key changed
    }
  }
  dict for {key point} $first_points {
    if {[lindex $point 0] eq "data" && ![dict exists $second_points $key]} {
      dict set differing $key gone
    }
  }
  return $differing
}
