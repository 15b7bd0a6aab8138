# Any error, including a file that cannot be read, ends the run with a non-zero status.
set def_file ""
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {$def_file eq "" || ![file readable $def_file]} {
  error "check_floorplan: cannot read '$def_file'"
}
set level top
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {top part}} {
  error "check_floorplan: unknown level '$level'"
}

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
read_def $def_file

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc microns {value} { return [ord::dbu_to_microns $value] }
proc near {a b} { return [expr {abs($a - $b) < 0.05}] }
proc box {inst} {
  set bbox [$inst getBBox]
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}

# TARGETS
set edge_gap 10.0
set max_channel 12.0
dict set max_pin_channel top 12.0
dict set max_pin_channel part 30.0
dict set keep_out top 1.0
dict set keep_out part 0.0
set keep_out [dict get $keep_out $level]
set part_aspect 2.0
set part_utilization 62.0
set max_top_utilization 70.0
dict set signal_layer top M7
dict set signal_layer part M6
dict set flow_script top flow/top/floorplan.tcl
dict set flow_script part flow/part/place.tcl

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set partitions {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "l1d_part"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# TOP OUTLINE
# A square die, twice the partition width plus 30 um, with the partitions in its corners.
if {$level eq "top"} {
  if {[llength $partitions] != 4} {
    error "check_floorplan: [llength $partitions] partitions found, not 4"
  }
  if {[near $die_width $die_height]} {
    pass "die is square, $die_width um"
  } else {
    fail "die is $die_width by $die_height um, not square"
  }
  set part_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
  set part_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
  set side [expr {2 * $part_width + 3 * $edge_gap}]
  if {[near $die_width $side]} {
    pass "die side is twice the partition width plus 30 um"
  } else {
    fail "die side $die_width um, expected $side um"
  }
  set spine_bottom [expr {$edge_gap + $part_height}]
  set spine_top [expr {$die_height - $edge_gap - $part_height}]
  foreach inst $partitions {
    set name [$inst getName]
    if {![regexp {u_part(\d)$} $name -> index]} {
      fail "partition $name has no index"
      continue
    }
    lassign [box $inst] x0 y0
    set want_x [expr {$index < 2 ? $edge_gap : $die_width - $edge_gap - $part_width}]
    set want_y [expr {$index % 2 == 0 ? $die_height - $edge_gap - $part_height : $edge_gap}]
    set want_orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
    if {[near $x0 $want_x] && [near $y0 $want_y]} {
      pass "$name in its corner at ($x0, $y0)"
    } else {
      fail "$name at ($x0, $y0), expected ($want_x, $want_y)"
    }
    if {[$inst getOrient] eq $want_orient} {
      pass "$name is $want_orient"
    } else {
      fail "$name is [$inst getOrient], expected $want_orient"
    }
  }
  set channel [expr {$die_width - 2 * $part_width - 2 * $edge_gap}]
  if {$channel <= $max_channel} {
    pass "channel between west and east partitions is $channel um"
  } else {
    fail "channel between west and east partitions is $channel um, over $max_channel"
  }
  if {[llength $macros] != 16} {
    fail "[llength $macros] tag macros, expected 16"
  }
}

# PARTITION OUTLINE
# Twice as wide as high, with macros and cells filling 62% of the core.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set macro_area 0.0
set kept_area 0.0
foreach inst [concat $partitions $macros] {
  lassign [box $inst] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
  set kept_area [expr {$kept_area + ($x1 - $x0 + 2 * $keep_out) * ($y1 - $y0 + 2 * $keep_out)}]
}
if {$level eq "part"} {
  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect - $part_aspect) <= 0.02 * $part_aspect} {
    pass [format "die is %.1f by %.1f um, aspect %.3f" $die_width $die_height $aspect]
  } else {
    fail [format "die aspect %.3f, not within 2%% of %.1f" $aspect $part_aspect]
  }
  set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
  if {$utilization >= $part_utilization - 2.0 && $utilization <= $part_utilization + 10.0} {
    pass [format "macros and cells fill %.1f%% of the core" $utilization]
  } else {
    fail [format "macros and cells fill %.1f%% of the core, against %.0f%% (at most 10 points more once placed)" $utilization $part_utilization]
  }
}

# TOP UTILIZATION
if {$level eq "top"} {
  set utilization [expr {100.0 * $cell_area / ($core_area - $kept_area)}]
  if {$utilization <= $max_top_utilization} {
    pass [format "cells fill %.1f%% of the area beside the macros" $utilization]
  } else {
    fail [format "cells fill %.1f%% of the area beside the macros, over %.0f%%" $utilization $max_top_utilization]
  }
}

# MACROS
# They keep N or FN, so that their pins on M4 face the pins of a partner across one channel; the plain
# channel between two backs is at most 12 um. At the top they lie in the west half of the spine.
set pin_channel_limit [dict get $max_pin_channel $level]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box $inst] x0 y0 x1 y1
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient, not N or FN"
    continue
  }
  if {$level eq "top" && ($y0 < $spine_bottom || $y1 > $spine_top || $x1 > $die_width / 2)} {
    fail "macro $name at ($x0, $y0) is outside the spine's west half"
    continue
  }
  set pin_side ""
  set pin_gap 1e9
  set back_gap 1e9
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    set west_gap [expr {$x0 - $ox1}]
    set east_gap [expr {$ox0 - $x1}]
    set toward_pins [expr {$orient eq "R0" ? $west_gap : $east_gap}]
    set toward_back [expr {$orient eq "R0" ? $east_gap : $west_gap}]
    if {$toward_pins >= 0 && $toward_pins < $pin_gap} {
      set pin_gap $toward_pins
      set pin_side $other
    }
    if {$toward_back >= 0 && $toward_back < $back_gap} {
      set back_gap $toward_back
    }
  }
  if {$pin_side eq "" || [$pin_side getOrient] eq $orient || $pin_gap > $pin_channel_limit} {
    fail "macro $name faces no partner's pins within $pin_channel_limit um"
  }
  if {$back_gap < 1e9 && $back_gap > $max_channel} {
    fail [format "macro %s has a plain channel of %.2f um behind it, over %.0f um" $name $back_gap $max_channel]
  }
}
pass "[llength $macros] macros seen"

# KEEP-OUTS
set intruders 0
set macro_boxes [lmap inst [concat $partitions $macros] { box $inst }]
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 > $mx0 - $keep_out && $x0 < $mx1 + $keep_out && $y1 > $my0 - $keep_out && $y0 < $my1 + $keep_out} {
      incr intruders
      if {$intruders <= 5} { fail "cell [$inst getName] within $keep_out um of a macro" }
      break
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $keep_out um of a macro"
}

# PIN SIDES
# At the top, the load, store, fill and invalidate ports with clk and rst_n lie on the west edge within
# the spine, and the bus, scan and TAP ports on the south edge. Every port of the partition faces the spine.
dict set edge_patterns top west {ld0_* ld1_* st_* fill_* inv_* clk rst_n}
dict set edge_patterns top south {ahb_* hclk hresetn scan_* tap_* tck trst_n}
dict set edge_patterns part south {*}
set top_layer [dict get $signal_layer $level]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bbox [$bterm getBBox]
  set x [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  set y [microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  set side ""
  dict for {edge patterns} [dict get $edge_patterns $level] {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} { set side $edge }
    }
  }
  if {$side eq "west" && !([microns [$bbox xMin]] == 0.0 && $y >= $spine_bottom && $y <= $spine_top)} {
    incr misplaced
    fail "port $name at ($x, $y) is not on the west edge within the spine"
  } elseif {$side eq "south" && [microns [$bbox yMin]] != 0.0} {
    incr misplaced
    fail "port $name at ($x, $y) is not on the south edge"
  } elseif {$side eq ""} {
    incr misplaced
    fail "port $name belongs to no edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[scan $layer M%d number] == 1 && $number > [string range $top_layer 1 end]} {
        incr misplaced
        fail "port $name is on $layer, above $top_layer"
      }
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] ports on their edges"
}

# ROUTING LAYERS
# Only supply nets have special wires, and the flow routes signals up to the level's top layer.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wires"
  }
}
set script [file join [file dirname [info script]] .. [dict get $flow_script $level]]
set flow_layers [exec grep -h {set_routing_layers} $script]
if {[regexp -- {-signal M\d+-(M\d+)} $flow_layers -> flow_top] && $flow_top eq $top_layer} {
  pass "the flow routes signals up to $flow_top"
} else {
  fail "the flow's routing layers ($flow_layers) do not end at $top_layer"
}

# SCAN
# Every rising-edge flop but the TAP's is a scan flop once the floorplan is made.
set plain 0
set scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan }
  if {[string match DFFHQN* $master] && ![string match *u_tap* [$inst getName]]} {
    incr plain
    if {$plain <= 5} { fail "flop [$inst getName] is no scan flop" }
  }
}
if {$plain == 0} {
  pass "$scan scan flops, none left plain"
}

if {$failures} {
  error "check_floorplan: $failures failures"
}
puts "check_floorplan: all passed"
