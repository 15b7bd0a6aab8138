# EDITS OF THE LAYOUT
# The netlists of netlist.tcl and their simulation are read before these are called. Cells and nets
# that the edits make or remove, and the nets whose pins change, are kept in ::eco.
namespace eval ::eco {
  variable added [dict create]
  variable removed [dict create]
  variable touched [dict create]
  variable seeds {}
  variable mapped
  variable copied
  variable by_function [dict create]
  variable by_key [dict create]
  variable insts [dict create]
  variable inverter_delay 15.0
  array set mapped {}
  array set copied {}
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco::touched [$net getName] 1
  }
}

proc layout_inst {cell} {
  if {![dict exists $::eco::insts $cell]} {
    error "eco: the layout has no cell $cell"
  }
  return [dict get $::eco::insts $cell]
}

proc unique_name {base} {
  set block [ord::get_db_block]
  set name $base
  set suffix 0
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    set name "${base}_[incr suffix]"
  }
  return $name
}

proc new_net {base} {
  set net [odb::dbNet_create [ord::get_db_block] [unique_name $base]]
  touch $net
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  dict set ::eco::added [$inst getName] $master_name
  dict set ::eco::insts [plain_name [$inst getName]] $inst
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# LAYOUT NETS BY FUNCTION
# Constant nets are left out, since a function that no pattern set is not known to be constant. So are
# nets that carry only a scan chain, whose buffers are there for hold in shift.
proc scan_only {net_name} {
  upvar #0 ::netlist::layout::loads loads
  upvar #0 ::netlist::layout::master master
  if {![info exists loads($net_name)]} { return 1 }
  foreach load $loads($net_name) {
    lassign $load cell pin
    if {$cell eq "PORT"} { return 0 }
    if {[regexp {^(BUF|HB|INV)} $master($cell)]} { return 0 }
    if {![is_scan_endpoint $master($cell) $pin]} { return 0 }
  }
  return 1
}

proc function_key {words} {
  return [join [lrange $words 0 5] ,]
}

proc index_layout_nets {} {
  set block [ord::get_db_block]
  upvar #0 ::netlist::layout::driver driver
  upvar #0 ::netlist::layout::master master
  foreach inst [$block getInsts] {
    dict set ::eco::insts [plain_name [$inst getName]] $inst
  }
  foreach cell [array names master] {
    if {[is_boundary $master($cell)]} {
      dict set ::eco::by_key [register_key $cell] $cell
    }
  }
  set count 0
  foreach net_name [array names driver] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [scan_only $net_name]} continue
    set words [net_words layout $net_name]
    if {[is_constant $words]} continue
    dict lappend ::eco::by_function [function_key $words] $net_name
    incr count
  }
  puts "ECO $count layout nets indexed by function"
}

# Where a layout net is driven from.
proc driver_place {net_name} {
  upvar #0 ::netlist::layout::driver driver
  lassign $driver($net_name) cell pin
  if {$cell eq "PORT"} {
    return [bterm_center [[ord::get_db_block] findBTerm $pin]]
  }
  return [inst_center [layout_inst $cell]]
}

# The layout net that computes these words and reaches the anchor first: its latest arrival at the
# slow corner, with 1 ps for each micron to the anchor, a port's own net last. Returns the net and
# that cost, or nothing.
proc layout_net_for {words anchor} {
  set key [function_key $words]
  if {![dict exists $::eco::by_function $key]} {
    return ""
  }
  upvar #0 ::netlist::layout::driver driver
  set best ""
  foreach net_name [lsort [dict get $::eco::by_function $key]] {
    if {[net_words layout $net_name] ne $words} continue
    lassign $driver($net_name) cell pin
    set at_port [expr {$cell eq "PORT"}]
    set cost 0.0
    if {!$at_port} {
      set timing_pin [get_pins -quiet "[[layout_inst $cell] getName]/$pin"]
      if {[llength $timing_pin]} {
        set cost [expr {max([get_property $timing_pin arrival_max_rise], [get_property $timing_pin arrival_max_fall])}]
      }
    }
    if {$anchor ne ""} {
      set cost [expr {$cost + [ord::dbu_to_microns [distance [driver_place $net_name] $anchor]]}]
    }
    if {$best eq "" || $at_port < $best_port || ($at_port == $best_port && $cost < $best_cost)} {
      set best $net_name
      set best_port $at_port
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list [[ord::get_db_block] findNet $best] $best_cost]
}

# NEW REGISTERS
proc scan_master {master} {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    error "eco: a new register of kind $master has no scan flop"
  }
  return "SDFH${size}_ASAP7_75t_$flavor"
}

# The registers of a module stand together, so a new one starts at their centre.
proc module_centre {key} {
  set module [string range $key 0 [expr {[string last . $key] - 1}]]
  set xs {}
  set ys {}
  dict for {other cell} $::eco::by_key {
    if {[string range $other 0 [string length $module]] ne "$module."} continue
    lassign [inst_center [layout_inst $cell]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc add_register {cell} {
  upvar #0 ::netlist::eco::master master
  upvar #0 ::netlist::eco::connections connections
  set key [register_key $cell]
  if {[string match *u_tap* $cell]} {
    if {![string match DFF* $master($cell)]} {
      error "eco: new cell $cell of kind $master($cell) is no register"
    }
    set layout_master $master($cell)
  } else {
    set layout_master [scan_master $master($cell)]
  }
  set name [string map {\[ \\\[ \] \\\]} $cell]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "eco: the layout already has a cell $cell"
  }
  set inst [new_inst $layout_master $name]
  set output [dict get $connections($cell) QN]
  set net [new_net "eco_n[string trim $output _]"]
  [$inst findITerm QN] connect $net
  set ::eco::mapped($output) $net
  dict set ::eco::by_key $key [plain_name $name]

  lassign [module_centre $key] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "ECO register $cell ($layout_master)"
}

# NEW CONES
proc endpoint_anchor {cell} {
  set key [register_key $cell]
  if {$cell eq "PORT" || ![dict exists $::eco::by_key $key]} {
    return ""
  }
  return [inst_center [layout_inst [dict get $::eco::by_key $key]]]
}

# The layout net for a net of the new netlist: a boundary output's net, a layout net of the same
# function, or the output of a copy of its driver.
proc map_net {net anchor} {
  if {[info exists ::eco::mapped($net)]} {
    return $::eco::mapped($net)
  }
  upvar #0 ::netlist::eco::driver driver
  upvar #0 ::netlist::eco::master master
  if {![info exists driver($net)]} {
    error "eco: net $net of the new netlist has no driver"
  }
  lassign $driver($net) cell pin
  set words [net_words eco $net]
  set found ""
  if {$cell eq "PORT" || [is_boundary $master($cell)] || ![is_constant $words]} {
    lassign [layout_net_for $words $anchor] found cost
  }
  if {$found eq "" && $cell eq "PORT"} {
    set found [[[ord::get_db_block] findBTerm $pin] getNet]
  }
  if {$found eq "" && [is_boundary $master($cell)]} {
    set key [register_key $cell]
    if {![dict exists $::eco::by_key $key]} {
      error "eco: the layout has no cell $cell for the new netlist's net $net"
    }
    set found [[[layout_inst [dict get $::eco::by_key $key]] findITerm $pin] getNet]
    if {$found eq "NULL"} {
      error "eco: output $pin of $cell drives no net in the layout"
    }
  }

  # A complement that arrives sooner, an inverter's delay included, serves through a new inverter.
  if {$cell ne "PORT" && ![is_boundary $master($cell)] && ![is_constant $words]} {
    lassign [layout_net_for [lmap word $words { expr {~$word} }] $anchor] complement complement_cost
    if {$complement ne "" && ($found eq "" || $complement_cost + $::eco::inverter_delay < $cost)} {
      set inverter [new_inst INVx1_ASAP7_75t_R [unique_name "eco_inv_[string trim $net _]"]]
      [$inverter findITerm A] connect $complement
      touch $complement
      set found [new_net "eco_n[string trim $net _]"]
      [$inverter findITerm Y] connect $found
    }
  }
  if {$found eq ""} {
    copy_cell $cell $anchor
    set found $::eco::mapped($net)
  }
  touch $found
  set ::eco::mapped($net) $found
  return $found
}

proc copy_cell {cell anchor} {
  upvar #0 ::netlist::eco::master master
  upvar #0 ::netlist::eco::connections connections
  set inst [new_inst $master($cell) [unique_name "eco_[string trim $cell _]"]]
  set ::eco::copied($cell) $inst
  set inputs {}
  foreach {pin net} $connections($cell) {
    if {[pin_direction $master($cell) $pin] eq "OUTPUT"} {
      set layout_net [new_net "eco_n[string trim $net _]"]
      [$inst findITerm $pin] connect $layout_net
      set ::eco::mapped($net) $layout_net
    } else {
      lappend inputs $pin $net
    }
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect [map_net $net $anchor]
  }
}

proc connect_endpoint {cell pin net} {
  if {$cell eq "PORT"} {
    error "eco: output port $pin changes, which this stage does not handle"
  }
  set inst [layout_inst [dict get $::eco::by_key [register_key $cell]]]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    touch $old
    lappend ::eco::seeds [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# PLACES
# Each new cell starts at the mean of the nets it joins, each net counted at the centre of its other
# pins, a macro's or partition's pin where it lies. A few rounds let cells that meet only new cells
# settle between them.
proc net_centre {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [inst_center $inst] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [bterm_center $bterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return "" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc place_new_cells {} {
  set block [ord::get_db_block]
  set cells [lmap name [dict keys $::eco::added] { $block findInst $name }]
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      set box [$block getCoreArea]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setPlacementStatus PLACED
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        set centre [net_centre $net $inst]
        if {$centre eq ""} continue
        lappend xs [lindex $centre 0]
        lappend ys [lindex $centre 1]
      }
      if {![llength $xs]} continue
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
    }
  }
}

# CLOCKS
# A clock net's source: the port or clock gate output that it comes from through buffers.
proc clock_source {tag net} {
  upvar #0 ::netlist::${tag}::driver driver
  upvar #0 ::netlist::${tag}::master master
  upvar #0 ::netlist::${tag}::connections connections
  for {set depth 0} {$depth < 40} {incr depth} {
    lassign $driver($net) cell pin
    if {$cell eq "PORT" || [string match ICG* $master($cell)]} {
      return [list $cell $pin $net]
    }
    if {![regexp {^(BUF|HB)} $master($cell)]} {
      error "eco: clock net $net is driven by $cell ($master($cell))"
    }
    set net [dict get $connections($cell) A]
  }
  error "eco: clock net $net has no source within 40 buffers"
}

# The nets below a source, through the tree's buffers, that clock registers.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        incr registers
      } elseif {[regexp {^BUF} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc join_clock_tree {cell} {
  upvar #0 ::netlist::eco::connections connections
  lassign [clock_source eco [dict get $connections($cell) CLK]] source pin
  set block [ord::get_db_block]
  if {$source eq "PORT"} {
    set source_net [[$block findBTerm $pin] getNet]
  } else {
    set gate [layout_inst [dict get $::eco::by_key [register_key $source]]]
    set source_net [[$gate findITerm $pin] getNet]
  }
  set inst [layout_inst [dict get $::eco::by_key [register_key $cell]]]
  set place [inst_center $inst]
  set best ""
  foreach leaf [clock_leaves $source_net] {
    set driver [$leaf getFirstOutput]
    set leaf_place [expr {$driver eq "NULL" ? [net_centre $leaf ""] : [inst_center [$driver getInst]]}]
    set leaf_distance [distance $leaf_place $place]
    if {$best eq "" || $leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    error "eco: no register is clocked below the source of $cell"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts [format "ECO clock of %s from %s, %.1f um away" $cell [$best getName] [ord::dbu_to_microns $best_distance]]
}

# SCAN CHAINS
# The chain element that a net reaches through buffers and inverters: a scan flop's SI, a lockup
# latch's D, a partition's scan input or a scan output port.
proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $iterm]
      } elseif {$master eq "l1d_part" && [string match scan_in* $pin]} {
        lappend found [list segment $iterm]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: the chain forks or stops after net [$net getName]"
  }
  return [lindex $found 0]
}

proc chain_output {kind iterm} {
  set inst [$iterm getInst]
  if {$kind eq "flop"} { return [[$inst findITerm QN] getNet] }
  if {$kind eq "latch"} { return [[$inst findITerm Q] getNet] }
  regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> segment
  return [[$inst findITerm "scan_out\[$segment\]"] getNet]
}

# The clock port that a register's clock comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Every scan flop of the top with its chain, its clock root and the chain input of the element after it.
proc trace_chains {} {
  set block [ord::get_db_block]
  set ::eco::chain_of [dict create]
  set ::eco::next_of [dict create]
  set ::eco::chain_flops [dict create]
  for {set chain 0} {$chain < 40} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set flops 0
    while 1 {
      lassign [chain_next $net] kind element
      if {$previous ne ""} {
        dict set ::eco::next_of $previous [list $kind $element]
      }
      if {$kind eq "port"} break
      set previous ""
      if {$kind eq "flop"} {
        set previous [$element getInst]
        dict set ::eco::chain_of $previous $chain
        incr flops
      }
      set net [chain_output $kind $element]
    }
    dict set ::eco::chain_flops $chain $flops
  }
  set lengths [dict values $::eco::chain_flops]
  puts "ECO chains hold [tcl::mathop::+ {*}$lengths] top flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
}

# A new flop goes in after the nearest scan flop of its clock whose chain has taken fewer than its
# share of the new flops, in front of the element that followed it. The flop before it has the same
# clock, so the chain needs no new lockup latch, and each chain grows by its share at most.
proc join_scan_chain {cell} {
  set inst [layout_inst [dict get $::eco::by_key [register_key $cell]]]
  if {![string match SDF* [[$inst getMaster] getName]]} return
  if {![info exists ::eco::chain_of]} {
    trace_chains
    set ::eco::chain_taken [dict create]
    set scan_count 0
    dict for {name master} $::eco::added {
      if {[string match SDF* $master]} { incr scan_count }
    }
    set ::eco::chain_share [expr {($scan_count + 39) / 40}]
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set place [inst_center $inst]
  set best ""
  dict for {flop chain} $::eco::chain_of {
    if {[dict exists $::eco::chain_taken $chain] && [dict get $::eco::chain_taken $chain] >= $::eco::chain_share} continue
    lassign [dict get $::eco::next_of $flop] kind element
    if {$kind eq "port"} continue
    set flop_distance [distance [inst_center $flop] $place]
    if {$best ne "" && $flop_distance >= $best_distance} continue
    if {[clock_root [[$flop findITerm CLK] getNet]] ne $root} continue
    set best $flop
    set best_distance $flop_distance
  }
  if {$best eq ""} {
    error "eco: no chain can take $cell"
  }
  set chain [dict get $::eco::chain_of $best]
  lassign [dict get $::eco::next_of $best] kind element
  set link [$element getNet]
  $element disconnect
  $element connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  foreach net [list $link [[$inst findITerm QN] getNet] [[$best findITerm SE] getNet]] {
    touch $net
  }
  dict set ::eco::chain_of $inst $chain
  dict set ::eco::next_of $inst [list $kind $element]
  dict set ::eco::next_of $best [list flop [$inst findITerm SI]]
  dict incr ::eco::chain_taken $chain
  dict incr ::eco::chain_flops $chain
  puts [format "ECO scan %s joins chain %d after %s, %.1f um away" $cell $chain [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# SWEEP
# A cell goes when none of its outputs has a load or a port, and its inputs' nets are looked at next.
proc sweep_dead_cells {} {
  set block [ord::get_db_block]
  set pending [lsort -unique $::eco::seeds]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach inst $drivers {
      set dead 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set output [$iterm getNet]
        if {[llength [$output getBTerms]]} { set dead 0 }
        foreach load [$output getITerms] {
          if {![$load isOutputSignal]} { set dead 0 }
        }
      }
      if {!$dead || [is_boundary [[$inst getMaster] getName]] && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      set outputs {}
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          lappend outputs $input
        } else {
          touch $input
          lappend pending [$input getName]
        }
      }
      set name [$inst getName]
      if {[dict exists $::eco::added $name]} {
        dict unset ::eco::added $name
      } else {
        dict set ::eco::removed $name [[$inst getMaster] getName]
      }
      odb::dbInst_destroy $inst
      foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
          dict unset ::eco::touched [$output getName]
          odb::dbNet_destroy $output
        }
      }
    }
  }
}

# REPORTS
proc report_edits {cells_file nets_file} {
  set block [ord::get_db_block]
  set file [open $cells_file w]
  foreach name [lsort -dictionary [dict keys $::eco::added]] {
    puts $file [list added $name [dict get $::eco::added $name]]
  }
  foreach name [lsort -dictionary [dict keys $::eco::removed]] {
    puts $file [list removed $name [dict get $::eco::removed $name]]
  }
  close $file
  set nets {}
  foreach name [dict keys $::eco::touched] {
    if {[$block findNet $name] ne "NULL"} {
      lappend nets $name
    }
  }
  set file [open $nets_file w]
  puts $file [join [lsort -dictionary $nets] \n]
  close $file
  set registers 0
  dict for {name master} $::eco::added {
    if {[regexp {^(SDF|DFF)} $master]} { incr registers }
  }
  puts "ECO cells added [dict size $::eco::added] ($registers registers), removed [dict size $::eco::removed],\
    nets with changed pins [llength $nets]"
}
