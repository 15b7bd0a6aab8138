# SCAN CHAINS
# Chain 10 p + j takes its share of the top's scan flops from the spine, then segment j of u_partp,
# then a lockup latch to scan_out. The flops are sorted by domain, hclk and tck flops first, then
# west to east, and cut into forty strips of equal length, so that only the first chains change
# clock, each at most once for every clock it holds. Each strip runs
# towards the edge of its partition: south to north for the north partitions, north to south for
# the south ones. Strip k feeds segment k / 4, whose ports lie at about the same distance from the
# west edge in the west partitions.
source $::env(FLOW_DIR)/../scan_chains.tcl
set block [ord::get_db_block]
set chains 40
set segments 10

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port that a flop's clock comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# A synchronizer's first stage must not end a run of top flops, so that it drives no other clock's
# latch and no partition.
proc settle_end {run} {
  for {set i [expr {[llength $run] - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp {(^|\.)stage1\$} [[lindex $run $i 2] getName]]} {
      set last [lindex $run $i]
      return [concat [lreplace $run $i $i] [list $last]]
    }
  }
  error "scan: a run holds only synchronizer first stages"
}

# FLOPS BY DOMAIN
# The TAP's flops are plain flops and stay off the chains.
set domain_rank {hclk 0 tck 1 clk 2}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if {![dict exists $domain_rank $root]} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops [list [dict get $domain_rank $root] $x $y $inst $root]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# STRIPS
set strips {}
set first 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set size [expr {$count / $chains + ($strip < $count % $chains)}]
  lappend strips [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
}

# STITCHING
set removable {}
for {set strip 0} {$strip < $chains} {incr strip} {
  set segment [expr {$strip / 4}]
  set partition [expr {$strip % 4}]
  set chain [expr {$partition * $segments + $segment}]
  set part [$block findInst "u_part$partition"]
  set north [expr {$partition % 2 == 0}]

  # Runs of one domain, each from south to north or north to south.
  set runs {}
  foreach entry [lindex $strips $strip] {
    dict lappend runs [lindex $entry 0] [lrange $entry 1 end]
  }
  set ordered {}
  foreach rank [lsort -integer [dict keys $runs]] {
    set run [lsort -integer -index 1 [dict get $runs $rank]]
    if {!$north} { set run [lreverse $run] }
    lappend ordered [settle_end $run]
  }

  # Port and its buffer
  lassign [lindex $ordered 0 0] x y
  set link [buffer_scan_in $chain $x $y]

  # Top flops, with a lockup latch behind each run that a different clock follows. The partition's
  # own latch behind its scan_in covers the step into the partition from a core clock run.
  set latches 0
  set run_count [llength $ordered]
  for {set r 0} {$r < $run_count} {incr r} {
    set run [lindex $ordered $r]
    set link [stitch_flops [lmap entry $run { lindex $entry 2 }] $link]
    lassign [lindex $run end] x y flop root
    if {$root ne "clk"} {
      set link [add_lockup "scan_lockup_${chain}_$latches" $link [[$flop findITerm CLK] getNet] $x $y]
      incr latches
    }
  }

  # Partition segment
  set segment_in [$part findITerm "scan_in\[$segment\]"]
  set tie [$segment_in getNet]
  if {$tie ne "NULL"} {
    $segment_in disconnect
    lappend removable [$tie getName]
  }
  $segment_in connect $link
  set segment_out [$part findITerm "scan_out\[$segment\]"]
  set open [$segment_out getNet]
  if {$open ne "NULL"} {
    $segment_out disconnect
    if {[llength [$open getITerms]] == 0 && [llength [$open getBTerms]] == 0} { odb::dbNet_destroy $open }
  }
  set link [odb::dbNet_create $block "scan_segment_out_$chain"]
  $segment_out connect $link

  # Exit latch beside the partition's pin, on the partition's clock, then the port.
  lassign [$segment_out getAvgXY] found pin_x pin_y
  set link [add_lockup "scan_lockup_${chain}_$latches" $link [[$part findITerm clk] getNet] $pin_x $pin_y]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  set tied [buffer_scan_out $chain $link [$box xMin] [expr {[$box yMax] + 1000}]]
  if {$tied ne "NULL"} { lappend removable [$tied getName] }
}
set by_clock {}
foreach entry $flops { dict incr by_clock [lindex $entry 4] }
puts "SCAN $chains chains over $count top flops ($by_clock), [llength [lindex $strips end]] to [llength [lindex $strips 0]] a chain"

# DEAD DRIVERS
# Ties and port buffers that served only the tied ports and partition inputs now drive nothing.
puts "SCAN removed [remove_dead_drivers $removable] cells that drove only tied scan pins"
