# Every rising-edge flop becomes the scan flop of the same drive. The TAP's flops stay plain,
# because the TAP sets up the test and is not on the chains.
set scan_masters {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set tap_pattern {*u_tap*}
set block [ord::get_db_block]
set scan_enable_net [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain flavor]} continue
  if {[string match $tap_pattern [$inst getName]]} continue
  set scan_master [[ord::get_db] findMaster "[dict get $scan_masters $plain]_ASAP7_75t_$flavor"]

  # The scan flop has two more pins, so the flop is made anew under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }

  # Until the chains are stitched after global placement, each flop's scan input takes its own output,
  # the one short load that a chain will put there.
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"
