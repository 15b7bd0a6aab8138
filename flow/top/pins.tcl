# WEST EDGE ORDER
# North to south, as the load-store unit presents its ports across the abutment. The requests, which
# the arbiter reads in the cycle they arrive, sit in the middle beside it; the wide data buses, which
# only meet registers, take the ends. Load pipe 0 is on the north side with its tag row and pipe 1 on
# the south side with its own, and the L2 fill bus enters at the south end through the unit's channel.
# The fill line address and handshake sit against the fill data, so that the fill buffer, which takes
# the line address in its arrival cycle, lies beside all of its pins.
set west_order {
  ld0_rsp_data
  ld0_rsp_valid
  ld0_rsp_hit
  ld0_rsp_way
  ld0_rsp_corrected
  ld0_rsp_uncorrectable
  st_req_data
  st_req_be
  st_kill_valid
  st_kill_set
  st_kill_way
  ld0_req_addr
  ld0_req_ready
  ld0_req_valid
  st_req_valid
  st_req_ready
  st_req_way
  st_req_addr
  clk
  rst_n
  ld1_req_valid
  ld1_req_ready
  ld1_req_addr
  inv_valid
  inv_ready
  inv_line
  ld1_rsp_valid
  ld1_rsp_hit
  ld1_rsp_way
  ld1_rsp_corrected
  ld1_rsp_uncorrectable
  ld1_rsp_data
  fill_done_valid
  fill_done_cancelled
  fill_valid
  fill_ready
  fill_beat
  fill_line
  fill_data
}

# SOUTH EDGE ORDER
# West to east, under partition 1.
set south_order {
  tck
  trst_n
  tap_tms
  tap_tdi
  tap_tdo
  hclk
  hresetn
  ahb_hsel
  ahb_htrans
  ahb_hwrite
  ahb_hsize
  ahb_haddr
  ahb_hwdata
  ahb_hready
  ahb_hreadyout
  ahb_hresp
  ahb_hrdata
  scan_en
  scan_mode
  scan_in
  scan_out
}

proc port_bits {names} {
  set bits {}
  foreach name $names {
    set ports [get_ports -quiet $name]
    if {[llength $ports] == 0} {
      error "pins: no port $name"
    }
    lappend bits {*}[lsort -dictionary [lmap port $ports { get_full_name $port }]]
  }
  return $bits
}

proc place_row {bits layer edge first last track_offset track_pitch pin_size} {
  set step [expr {($last - $first) / ([llength $bits] - 1)}]
  set index 0
  foreach bit $bits {
    set along [expr {$first + $index * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    set location [expr {$edge eq "west" ? [list 0 $along] : [list $along 0]}]
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# Pins fill the spine's height, clear of the partitions' corners by 2 um.
set west_bits [port_bits $west_order]
place_row $west_bits M4 west [expr {$spine_top - 2.0}] [expr {$spine_bottom + 2.0}] 0.012 0.048 {0.5 0.024}

# SOUTH EDGE
set south_bits [port_bits $south_order]
place_row $south_bits M5 south [expr {$edge_gap + 10.0}] [expr {$edge_gap + $part_width - 10.0}] 0.012 0.048 {0.024 0.5}

# Every port must have been named in one of the two orders.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: not placed: $unplaced"
}
puts "pins: [llength $west_bits] west, [llength $south_bits] south"
