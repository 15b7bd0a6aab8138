# Any error, including a table, document or script that cannot be read, ends the run with a non-zero
# status.
if {[llength $argv] != 1} {
  error "check_pin_order: give the pin order table"
}
set table_path [lindex $argv 0]
set interface_path doc/interface.rst
set pins_script flow/top/pins.tcl

proc read_file {path} {
  if {![file readable $path]} {
    error "check_pin_order: cannot read '$path'"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# SPECIFIED PORTS
# Every row of the port tables of the interface document: name, direction and width. The load
# ports are specified once for N = 0 and 1.
set ports {}
set name ""
set fields {}
set section ""
set previous ""
foreach line [split [read_file $interface_path] \n] {
  if {[regexp {^=+$} $line] && $previous ne ""} {
    set section $previous
  }
  set previous $line
  if {$section ne "Ports"} continue
  if {[regexp {^   \* - ``(\w+)``} $line -> next]} {
    set name $next
    set fields {}
    continue
  }
  if {$name eq ""} continue
  if {[regexp {^     - (\S+)\s*$} $line -> value]} {
    lappend fields $value
    if {[llength $fields] == 2} {
      lassign $fields direction width
      if {$direction ni {in out} || ![string is integer -strict $width]} {
        error "check_pin_order: port $name has direction '$direction' and width '$width'"
      }
      set names [list $name]
      if {[string match ldN_* $name]} {
        set names [list [regsub ^ldN_ $name ld0_] [regsub ^ldN_ $name ld1_]]
      }
      foreach port $names {
        dict set ports $port [list [dict get {in input out output} $direction] $width]
      }
      set name ""
    }
  }
}
if {[dict size $ports] < 10} {
  error "check_pin_order: $interface_path gives only [dict size $ports] ports"
}

# EDGE OF EACH PORT
# The load, store, fill and invalidate ports with clk and rst_n face the load-store unit on the west
# edge. The bus, scan and TAP ports with their clocks and resets go on the south edge.
set expected {west {} south {}}
foreach {port entry} $ports {
  lassign $entry direction width
  if {[regexp {^(ld[01]|st|fill|inv)_} $port] || $port in {clk rst_n}} {
    set edge west
  } elseif {[regexp {^(ahb|scan|tap)_} $port] || $port in {hclk hresetn tck trst_n}} {
    set edge south
  } else {
    fail "port $port belongs to neither edge"
    continue
  }
  if {$width == 1} {
    dict set expected $edge $port $direction
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set expected $edge "$port\[$bit\]" $direction
    }
  }
}

# EDGE RULES
# Pin counts, layers and the span of the west pins between the two west partitions, whose outlines
# end 10 + 121.50 um from the south and north die edges of 510.7 um.
set rules {
  west  {count 718 layers {M2 M4 M6} low 131.5 high 379.2 pitch 0.048 direction decreasing}
  south {count 171 layers {M3 M5 M7} low 0.0 high 510.7 pitch 0.048 direction increasing}
}

# FLOORPLAN ORDER
# The order in which the floorplan places the ports, as lists of port names in the pin script.
set script [read_file $pins_script]
set floorplan_order {}
foreach edge {west south} {
  if {![regexp "set ${edge}_order \\x7b(\[^\\x7d\]*)\\x7d" $script -> names]} {
    error "check_pin_order: $pins_script has no ${edge}_order"
  }
  dict set floorplan_order $edge [regexp -all -inline {\S+} $names]
}

# TABLE
# The rows of each edge's csv-table of pins: order, pin, direction, position and layer.
set table {}
set edge ""
set in_pins 0
foreach line [split [read_file $table_path] \n] {
  if {[regexp {^(West|South|East|North) edge$} $line -> title]} {
    set edge [string tolower $title]
    dict set table $edge {}
    set in_pins 0
    continue
  }
  if {[string match ".. csv-table:: Pins*" $line]} {
    set in_pins 1
    continue
  }
  if {[regexp {^\.\. } $line]} {
    set in_pins 0
    continue
  }
  if {!$in_pins || ![regexp {^   (\d+), ([^,\s]+), (\w+), (-?[0-9.]+), (\w+)\s*$} $line -> order pin direction position layer]} {
    continue
  }
  dict lappend table $edge [list $order $pin $direction $position $layer]
}
foreach edge [dict keys $table] {
  if {$edge ni {west south}} {
    fail "[llength [dict get $table $edge]] pins on the $edge edge, which takes none"
  }
}

foreach edge {west south} {
  set rows [expr {[dict exists $table $edge] ? [dict get $table $edge] : {}}]
  set rule [dict get $rules $edge]
  set wanted [dict get $expected $edge]

  # PIN SET
  set before $failures
  set seen {}
  foreach row $rows {
    lassign $row order pin direction
    if {[dict exists $seen $pin]} {
      fail "$edge edge: $pin appears twice"
    }
    dict set seen $pin 1
    if {![dict exists $wanted $pin]} {
      fail "$edge edge: $pin does not belong on this edge"
    } elseif {[dict get $wanted $pin] ne $direction} {
      fail "$edge edge: $pin is $direction, specified as [dict get $wanted $pin]"
    }
  }
  set missing {}
  foreach pin [dict keys $wanted] {
    if {![dict exists $seen $pin]} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    fail "$edge edge: pins missing ([llength $missing]): [lrange $missing 0 9]"
  }
  if {[dict size $wanted] != [dict get $rule count]} {
    fail "$edge edge: the interface document gives [dict size $wanted] pins, the floorplan [dict get $rule count]"
  }
  if {$failures == $before} {
    puts "ok   $edge edge holds its [llength $rows] specified pins with their directions"
  }

  # LAYERS AND SPAN
  set before $failures
  set bad_layers {}
  set outside {}
  foreach row $rows {
    lassign $row - pin - position layer
    if {$layer ni [dict get $rule layers]} {
      lappend bad_layers $pin
    }
    if {$position < [dict get $rule low] || $position > [dict get $rule high]} {
      lappend outside $pin
    }
  }
  if {[llength $bad_layers]} {
    fail "$edge edge: [llength $bad_layers] pins not on [join [dict get $rule layers] {, }]: [lrange $bad_layers 0 9]"
  }
  if {[llength $outside]} {
    fail "$edge edge: [llength $outside] pins outside [dict get $rule low] to [dict get $rule high] um: [lrange $outside 0 9]"
  }

  # POSITIONS
  set previous ""
  set index 0
  set close 0
  foreach row $rows {
    lassign $row order pin - position
    if {$order != [incr index]} {
      fail "$edge edge: row $index is numbered $order"
      set index $order
    }
    if {$previous ne ""} {
      set step [expr {[dict get $rule direction] eq "decreasing" ? $previous - $position : $position - $previous}]
      if {$step <= 0} {
        fail "$edge edge: $pin at $position um is out of edge order"
      } elseif {$step < [dict get $rule pitch] - 1e-6} {
        incr close
      }
    }
    set previous $position
  }
  if {$close} {
    fail "$edge edge: $close pins closer than [dict get $rule pitch] um to the one before"
  }
  if {$failures == $before} {
    puts "ok   $edge edge pins on [join [dict get $rule layers] {, }] within [dict get $rule low] to\
        [dict get $rule high] um, at least [dict get $rule pitch] um apart"
  }

  # ORDER
  # Ports in the floorplan's order, each bus in one run with its bits from 0 up.
  set before $failures
  set runs {}
  set bits {}
  foreach row $rows {
    set pin [lindex $row 1]
    set bus [regsub {\[\d+\]$} $pin ""]
    if {$bus ne [lindex $runs end]} {
      lappend runs $bus
    }
    if {[regexp {\[(\d+)\]$} $pin -> bit]} {
      dict lappend bits $bus $bit
    }
  }
  set order [dict get $floorplan_order $edge]
  for {set position 0} {$position < max([llength $runs], [llength $order])} {incr position} {
    set built [lindex $runs $position]
    set planned [lindex $order $position]
    if {$built ne $planned} {
      if {$built eq ""} { set built nothing }
      if {$planned eq ""} { set planned nothing }
      fail "$edge edge: port [expr {$position + 1}] is $built, the floorplan order has $planned"
      break
    }
  }
  foreach {bus indices} $bits {
    set sorted [lsort -integer $indices]
    if {$indices ne $sorted || [lindex $sorted 0] != 0 || [lindex $sorted end] != [llength $sorted] - 1} {
      fail "$edge edge: the bits of $bus are out of order"
    }
  }
  if {$failures == $before} {
    puts "ok   $edge edge has its [llength $runs] ports in the floorplan order, every bus from bit 0"
  }
}

if {$failures} {
  puts "check_pin_order: $failures failures"
  exit 1
}
puts "check_pin_order: all passed"
