# Any error, including a file that cannot be read, ends the run with a non-zero status.
set def_file ""
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {$def_file eq "" || ![file readable $def_file]} {
  error "check_floorplan: cannot read '$def_file'"
}

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(KIT_DIR)/lef/fakeram7_256x34.lef
read_lef $::env(PART_LEF)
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
set keep_out 1.0
set max_utilization 70.0
set top_signal_layer M7

# DIE
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {[near $die_width $die_height]} {
  pass "die is square, $die_width um"
} else {
  fail "die is $die_width by $die_height um, not square"
}

# PARTITIONS
set partitions {}
set tags {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    l1d_part { lappend partitions $inst }
    fakeram7_256x34 { lappend tags $inst }
    default {
      if {![$master isBlock]} { lappend cells $inst }
    }
  }
}
if {[llength $partitions] != 4} {
  error "check_floorplan: [llength $partitions] partitions found, not 4"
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
  lassign [box $inst] x0 y0 x1 y1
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

# TAG MACROS
# They keep N or FN, lie in the west half of the spine, and face a partner across a channel of at most 12 um.
if {[llength $tags] != 16} {
  fail "[llength $tags] tag macros, expected 16"
}
foreach inst $tags {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box $inst] x0 y0 x1 y1
  if {$orient ni {R0 MY}} {
    fail "tag macro $name is $orient, not N or FN"
    continue
  }
  if {$y0 < $spine_bottom || $y1 > $spine_top || $x1 > $die_width / 2} {
    fail "tag macro $name at ($x0, $y0) is outside the spine's west half"
    continue
  }
  set partner ""
  foreach other $tags {
    if {$other eq $inst} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    if {$orient eq "R0" && $ox1 <= $x0 && $x0 - $ox1 <= $max_channel && [$other getOrient] eq "MY"} { set partner $other }
    if {$orient eq "MY" && $ox0 >= $x1 && $ox0 - $x1 <= $max_channel && [$other getOrient] eq "R0"} { set partner $other }
  }
  if {$partner eq ""} {
    fail "tag macro $name has no partner facing its pins within $max_channel um"
  }
}
pass "[llength $tags] tag macros seen"

# KEEP-OUTS
set macro_boxes [lmap inst [concat $partitions $tags] { box $inst }]
set intruders 0
set cell_area 0.0
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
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

# UTILIZATION
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach macro $macro_boxes {
  lassign $macro x0 y0 x1 y1
  set free_area [expr {$free_area - ($x1 - $x0 + 2 * $keep_out) * ($y1 - $y0 + 2 * $keep_out)}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$utilization <= $max_utilization} {
  pass [format "cells fill %.1f%% of the area beside the macros" $utilization]
} else {
  fail [format "cells fill %.1f%% of the area beside the macros, over %.0f%%" $utilization $max_utilization]
}

# PIN SIDES
set west_patterns {ld0_* ld1_* st_* fill_* inv_* clk rst_n}
set south_patterns {ahb_* hclk hresetn scan_* tap_* tck trst_n}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bbox [$bterm getBBox]
  set x [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  set y [microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  set side ""
  foreach pattern $west_patterns { if {[string match $pattern $name]} { set side west } }
  foreach pattern $south_patterns { if {[string match $pattern $name]} { set side south } }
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
      if {[scan $layer M%d number] == 1 && $number > [string range $top_signal_layer 1 end]} {
        incr misplaced
        fail "port $name is on $layer, above $top_signal_layer"
      }
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] ports on their edges"
}

# ROUTING LAYERS
# M8 and M9 carry only supply wires, and the flow routes signals up to M7.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wires"
  }
}
set flow_layers [exec grep -h {set_routing_layers} [file join [file dirname [info script]] .. flow top floorplan.tcl]]
if {[regexp -- {-signal M\d+-(M\d+)} $flow_layers -> flow_top] && $flow_top eq $top_signal_layer} {
  pass "the flow routes signals up to $flow_top"
} else {
  fail "the flow's routing layers ($flow_layers) do not end at $top_signal_layer"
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
