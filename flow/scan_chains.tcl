# The net on an output pin, made under the given name where the pin has none.
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A port buffer behind scan_in[index], at x y. Returns the buffered net.
proc buffer_scan_in {index x y} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $in_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $in_net
  set buffered [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm Y] connect $buffered
  place_beside $buffer $x $y
  return $buffered
}

# A lockup latch, open while its clock is low, from the net of the last element before it. Returns
# its output net, named after the latch with _out unless a name is given. A net may not share the
# latch's own name, since Verilog keeps nets and instances in one name space.
proc add_lockup {name from_net clock_net x y {net_name ""}} {
  set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $clock_net
  place_beside $latch $x $y
  if {$net_name eq ""} { set net_name "${name}_out" }
  return [output_net $latch Q $net_name]
}

# Each flop's SI from the net before it, in the given order. Returns the last flop's QN net.
proc stitch_flops {flops link} {
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set link [output_net $flop QN "scan_link_[$flop getName]"]
  }
  return $link
}

# The RTL ties scan_out low. The chain's last net takes the port over from the tie through a port
# buffer at x y, since functional logic may still read that net. Returns the tie's net, or NULL.
proc buffer_scan_out {index link x y} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} { $port disconnect }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $link
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm Y] connect $out_net
  $port connect $out_net
  place_beside $buffer $x $y
  return $tied
}

# Ties and buffers that served only the tied scan pins now drive nothing. Remove them, and the
# cells behind them that are left without a load, and return how many went.
proc remove_dead_drivers {net_names} {
  set block [ord::get_db_block]
  set removed 0
  set pending [lsort -unique $net_names]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach driver $drivers {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [[$iterm getNet] getName] }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}
