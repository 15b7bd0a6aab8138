# Whether a clock net is reached from the clk port through buffers alone, with no clock gate between.
proc ungated {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# Give each macro clock pin a buffer like the ungated leaf buffer nearest to it, driven from that
# leaf's own input, and return how many pins were hung.
proc hang_macro_clocks {block macro_pins prefix} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {!$sinks || $driver eq "" || [$driver findITerm A] eq "NULL"} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || ![ungated $input]} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $x $y $driver $input]
  }

  set count 0
  foreach pin $macro_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
    lassign $best x y driver input
    set buffer [odb::dbInst_create $block [$driver getMaster] "${prefix}_clock_buffer_$count"]
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block "${prefix}_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}
