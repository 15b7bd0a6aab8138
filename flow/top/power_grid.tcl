add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 STRAPS
# They run over the whole die, partitions included, and land on every M6 strap they cross.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0

# BUMP MESH
# Bumps sit on a 50 um checkerboard from 25 um, VDD where row and column add up even. M8 and M9 carry
# nothing but supply, so both are filled with alternating VDD and VSS straps at the widest width that
# keeps the wide-metal spacing of 1 um. A bump's pad then covers two or three straps of its own net,
# and every strap crosses the other layer's straps of its net every 6 um.
set bump_pitch 50.0
set bump_first 25.0
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_offset [expr {fmod($bump_first - $mesh_width / 2 - $core_margin, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Via arrays take the densest cut pitch that the rules allow, since the default breaks via spacing.
# V6 cuts of 32 nm need 45 nm between them, so a pitch of 78 nm gives four rows in a 0.288 um M6
# strap with 11 nm of enclosure, and seven columns under a 0.544 um M7 strap. V8 cuts of 40 nm
# need 57 nm, and a pitch of 114 nm puts 16 by 17 cuts under each crossing of 2 um straps.
set v6_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -macro -cells l1d_part -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
# The sign-off draws a partition's current at the middle of each of its M6 supply straps, which is
# the partition's vertical centre line for both nets. A VDD and a VSS strap of M7 therefore flank that
# line, 0.096 um apart, so that each via array's centre lies 0.32 um from the line and its nearest cut
# 0.06 um. Further pairs repeat every 2.7 um, and within 5.4 um of the line every 1.35 um, as close
# as the spacing allows, so that each point's current also reaches the next pairs over short M6 runs.
# The rest of M7 over the partitions is left to the top's signals that cross them. The offsets count
# from the partition's west edge to the first strap's middle.
set part_master [[ord::get_db] findMaster l1d_part]
set part_half_width [expr {[$part_master getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set part_strap 0.544
set part_gap 0.096
set part_pitch 2.7
set part_offset [expr {fmod($part_half_width - ($part_strap + $part_gap) / 2, $part_pitch)}]
add_pdn_stripe -grid partitions -layer M7 -width $part_strap -spacing $part_gap -pitch $part_pitch \
    -offset $part_offset
set band_offset [expr {$part_half_width - ($part_strap + $part_gap) / 2 - 1.5 * $part_pitch}]
add_pdn_stripe -grid partitions -layer M7 -width $part_strap -spacing $part_gap -pitch $part_pitch \
    -offset $band_offset -number_of_straps 4
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

# TAG MACROS
# Their supply bars run across them on M4, so M5 straps cross each macro and join the M6 straps above.
define_pdn_grid -name tags -macro -cells fakeram7_256x34 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid tags -layers {M4 M5}
# M6 straps at half the core pitch over each macro, so that its supply current reaches M7 over short runs.
add_pdn_stripe -grid tags -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch $v6_pitch

pdngen

# Each partition must have a strap of each net within 0.1 um of its centre line, or the layout stops.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $part_master} { continue }
  set bbox [$inst getBBox]
  set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
  foreach net {VDD VSS} {
    set found 0
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} { continue }
        if {[$box yMax] <= [$bbox yMin] || [$box yMin] >= [$bbox yMax]} { continue }
        set near [expr {min(abs([$box xMin] - $centre), abs([$box xMax] - $centre))}]
        if {$near <= 0.1 * $dbu && [$box xMax] - [$box xMin] < $part_strap * $dbu + 2} { set found 1 }
      }
    }
    if {!$found} {
      error "power grid: no $net strap on M7 within 0.1 um of [$inst getName]'s centre line"
    }
  }
  puts [format "PARTITION %s centre line at %.3f um, flanked by VDD and VSS on M7" [$inst getName] \
    [expr {$centre / $dbu}]]
}
