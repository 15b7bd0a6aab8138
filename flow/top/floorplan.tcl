source $::env(FLOW_DIR)/read_design.tcl
read_verilog $::env(NETLIST)
link_design l1d_top
source $::env(FLOW_DIR)/read_constraints.tcl

set block [ord::get_db_block]
proc microns {value} { return [ord::dbu_to_microns $value] }
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# DIE
# The four partitions sit in the corners, 10 um from the die edges and 10 um apart east to west,
# so the die side is twice the partition width plus 30 um and the spine lies between north and south.
set partitions [instances_of l1d_part]
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set edge_gap 10.0
set die_side [expr {2 * $part_width + 3 * $edge_gap}]
set spine_bottom [expr {$edge_gap + $part_height}]
set spine_top [expr {$die_side - $edge_gap - $part_height}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITIONS
# Partitions 0 and 2 face south onto the spine as drawn; 1 and 3 are mirrored so that their port edge faces north.
set east_x [expr {$die_side - $edge_gap - $part_width}]
set north_y [expr {$die_side - $edge_gap - $part_height}]
foreach inst $partitions {
  regexp {u_part(\d)} [$inst getName] -> index
  set x [expr {$index < 2 ? $edge_gap : $east_x}]
  set y [expr {$index % 2 == 0 ? $north_y : $edge_gap}]
  set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# TAG MACROS
# Each load pipe's eight ways form one row in the middle of the spine's west end, copy 0 north and copy 1 south.
# Ways are placed as facing pairs (FN then N) so that both macros' pins open onto one channel.
set tags [instances_of fakeram7_256x34]
set tag_master [[lindex $tags 0] getMaster]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]
set pin_channel 12.0
set pair_gap 2.16
set row_gap 10.8
set tag_west 32.4
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set ways [expr {[llength $tags] / 2}]
for {set copy 0} {$copy < 2} {incr copy} {
  set y [expr {$copy == 0 ? $spine_middle + $row_gap / 2 : $spine_middle - $row_gap / 2 - $tag_height}]
  for {set way 0} {$way < $ways} {incr way} {
    set inst [lindex $tags [expr {$copy * $ways + $way}]]
    set pair [expr {$way / 2}]
    set x [expr {$tag_west + $pair * (2 * $tag_width + $pin_channel + $pair_gap)}]
    if {$way % 2 == 1} {
      set x [expr {$x + $tag_width + $pin_channel}]
    }
    set orient [expr {$way % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# WEST END
# All of the top's logic stays in the spine's west half, near the ports and the tag macros. Rows beside
# the partitions are kept only west of the west partitions' east edge and south of the north partitions,
# and the spine's east half is softly blocked, so that only repeaters on the way to the east partitions
# stand there. Commands reach the east partitions from registers, which have the whole cycle.
set west_end [expr {$edge_gap + $part_width}]
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[microns [$bbox yMin]] >= $spine_bottom && [microns [$bbox yMax]] <= $spine_top} continue
  lassign [$row getOrigin] x y
  if {[microns [$bbox yMin]] >= $spine_top || [microns $x] >= $west_end} {
    odb::dbRow_destroy $row
    continue
  }
  if {[microns [$bbox xMax]] <= $west_end} continue
  set sites [expr {([ord::microns_to_dbu $west_end] - $x) / [$row getSpacing]}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}
create_blockage -soft -region [list $west_end $spine_bottom [expr {$die_side - $core_margin}] $spine_top]

# ROWS AND TAPS
cut_rows -halo_width_x 2.16 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
source $::env(FLOW_DIR)/pins.tcl

# UNITS BY THEIR PORTS
# Units that take a port in the cycle it arrives, or drive one from a register, keep their registers
# beside those ports on the west edge; what they register for the partitions has the next cycle to
# cross the spine.
proc hold_near_ports {name units ports depth height} {
  set block [ord::get_db_block]
  set places {}
  foreach port [get_ports $ports] {
    set bbox [[$block findBTerm [get_full_name $port]] getBBox]
    lappend places [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  }
  set middle [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]]
  set bottom [expr {max($::spine_bottom + 1.0, $middle - $height / 2)}]
  set top [expr {min($::spine_top - 1.0, $bottom + $height)}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $::core_margin] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $depth] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $units {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  puts [format "%s: %d registers between %.1f and %.1f um" $name [llength [$group getInsts]] $bottom $top]
}

# The arbiter, scheduler and invalidate buffer read the requests as they arrive.
hold_near_ports arbiter {u_arbiter.* u_rmw_sched.* u_inval.*} {ld0_req_* ld1_req_* st_req_* inv_*} 70.0 140.0

# The fill buffer takes the L2 beats at the south end. Its region reaches twice as far east as the others,
# so that the buffer can stand between its pins and the east partitions, which its data must reach in a cycle.
hold_near_ports fill {u_fill.*} {fill_*} 140.0 100.0

# Each load port's response registers drive its data pins.
hold_near_ports response0 {u_resp0.*} {ld0_rsp_*} 50.0 60.0
hold_near_ports response1 {u_resp1.*} {ld1_rsp_*} 50.0 60.0

# POWER GRID
source $::env(FLOW_DIR)/power_grid.tcl

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
report_design_area
