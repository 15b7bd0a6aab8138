# NETLISTS
# A design is held in the namespace ::netlist::TAG as four arrays: master and connections by cell,
# driver and loads by net. Cell names carry no escapes. A port's net is the port's own name.

proc new_netlist {tag} {
  namespace eval ::netlist::$tag {
    variable master
    variable connections
    variable driver
    variable loads
    variable ports
    variable port_net
  }
  foreach table {master connections driver loads ports port_net} {
    array unset ::netlist::${tag}::$table
    array set ::netlist::${tag}::$table {}
  }
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Pin directions come from the LEF masters of the session.
proc pin_direction {master pin} {
  variable ::netlist::directions
  set key "$master $pin"
  if {![info exists directions($key)]} {
    set dbmaster [[ord::get_db] findMaster $master]
    if {$dbmaster eq "NULL"} {
      error "eco: no master $master"
    }
    set mterm [$dbmaster findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    set directions($key) [$mterm getIoType]
  }
  return $directions($key)
}

# The pins of a master that a connection of the given width covers, most significant first.
proc bus_pins {master pin width} {
  if {$width == 1 && [[[ord::get_db] findMaster $master] findMTerm $pin] ne "NULL"} {
    return [list $pin]
  }
  set pins {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend pins "$pin\[$bit\]"
  }
  return $pins
}

proc add_pin {tag cell pin net} {
  upvar #0 ::netlist::${tag}::master master
  upvar #0 ::netlist::${tag}::driver driver
  upvar #0 ::netlist::${tag}::loads loads
  if {[pin_direction $master($cell) $pin] eq "OUTPUT"} {
    set driver($net) [list $cell $pin]
  } else {
    lappend loads($net) [list $cell $pin]
  }
}

# A flat netlist as synthesis writes it: one module, each pin on a net, a bit of a port or a
# concatenation of those, most significant first.
proc read_netlist {tag path} {
  new_netlist $tag
  upvar #0 ::netlist::${tag}::master master
  upvar #0 ::netlist::${tag}::connections connections
  upvar #0 ::netlist::${tag}::driver driver
  upvar #0 ::netlist::${tag}::loads loads
  upvar #0 ::netlist::${tag}::ports ports
  upvar #0 ::netlist::${tag}::port_net port_net
  set file [open $path]
  set text [read $file]
  close $file

  # PORTS
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
    set bits [list $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      set bits {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
    foreach bit $bits {
      set ports($bit) $direction
      set port_net($bit) $bit
      if {$direction eq "input"} {
        set driver($bit) [list PORT $bit]
      } else {
        lappend loads($bit) [list PORT $bit]
      }
    }
  }

  # CELLS
  set cell ""
  foreach line [split $text \n] {
    if {$cell eq ""} {
      if {[regexp {^  ([A-Za-z][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\($} $line -> cell_master cell]} {
        set cell [string trimleft $cell \\]
        set master($cell) $cell_master
        set connections($cell) {}
      }
      continue
    }
    if {[regexp {^\s*\);} $line]} {
      set cell ""
      continue
    }
    if {![regexp {^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$} $line -> pin expression]} {
      error "eco: cannot read '$line' of $cell in $path"
    }
    set expression [string trim $expression]
    if {$expression eq ""} continue
    set nets [list $expression]
    if {[string index $expression 0] eq "\{"} {
      set nets [lmap item [split [string trim $expression "\{\} "] ,] { string trim $item }]
    }
    foreach bit_pin [bus_pins $master($cell) $pin [llength $nets]] net $nets {
      lappend connections($cell) $bit_pin $net
      add_pin $tag $cell $bit_pin $net
    }
  }
  puts [format "netlist %s: %d cells, %d port bits from %s" $tag [array size master] [array size ports] $path]
}

# The layout's own netlist, without its fill and tap cells and supply nets. Net names stay as the
# database spells them.
proc read_layout_netlist {tag block} {
  new_netlist $tag
  upvar #0 ::netlist::${tag}::master master
  upvar #0 ::netlist::${tag}::connections connections
  upvar #0 ::netlist::${tag}::driver driver
  upvar #0 ::netlist::${tag}::loads loads
  upvar #0 ::netlist::${tag}::ports ports
  upvar #0 ::netlist::${tag}::port_net port_net
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set port [plain_name [$bterm getName]]
    set net_name [$net getName]
    set port_net($port) $net_name
    if {[$bterm getIoType] eq "INPUT"} {
      set ports($port) input
      set driver($net_name) [list PORT $port]
    } else {
      set ports($port) output
      lappend loads($net_name) [list PORT $port]
    }
  }
  foreach inst [$block getInsts] {
    set dbmaster [$inst getMaster]
    if {[$dbmaster getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell [plain_name [$inst getName]]
    set master($cell) [$dbmaster getName]
    set connections($cell) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      lappend connections($cell) $pin [$net getName]
      add_pin $tag $cell $pin [$net getName]
    }
  }
  puts [format "netlist %s: %d cells, %d port bits from the layout" $tag [array size master] [array size ports]]
}

# CELL KINDS
# Registers, latches, clock gates, macros and partitions bound the cones of logic.
proc is_boundary {master} {
  return [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram|l1d_part)} $master]
}

proc is_clock_pin {pin} {
  return [expr {$pin in {CLK clk}}]
}

# Registers are known by their name in the RTL. Synthesis appends the kind of flop, which may change
# with the RTL around it.
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [plain_name $name] {} key
  return $key
}
