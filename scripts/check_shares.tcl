# Any error, including a file that cannot be read, ends the run with a non-zero status.
set design_file ""
if {[info exists ::env(CHECK_DESIGN)]} {
  set design_file $::env(CHECK_DESIGN)
}
if {$design_file eq "" || ![file readable $design_file]} {
  error "check_shares: cannot read '$design_file'"
}

# TARGETS
set max_slvt_pct 25.0
set max_hold_pct 7.0

# DESIGN
# A database of the flow carries its own LEFs; a DEF is read against the kit's and the partition's.
set extension [file extension $design_file]
if {$extension eq ".odb"} {
  read_db $design_file
} elseif {$extension eq ".def"} {
  read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_256x32} {
    read_lef $::env(KIT_DIR)/lef/$macro.lef
  }
  if {[info exists ::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
  }
  read_def $design_file
} else {
  error "check_shares: '$design_file' is no .odb or .def"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_shares: no design in '$design_file'"
}

# CELLS
# Cells are the standard cells of this level: macros, partitions, taps, fillers and decaps do not
# count. Hold buffers are told by name: the router's hold repair names each buffer it inserts
# hold followed by a number, and no other step of the flow uses that name.
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isPad] || [$master isEndCap]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$vt eq "SL"} {
    incr slvt
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      error "check_shares: [$inst getName] is named as a hold buffer but is a $name"
    }
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
if {[llength $unknown]} {
  error "check_shares: cells of no known threshold: [lsort -unique $unknown]"
}
if {$cells == 0} {
  error "check_shares: no standard cells in '$design_file'"
}

# SHARES
set failures 0
set slvt_pct [expr {100.0 * $slvt / $cells}]
if {$slvt_pct <= $max_slvt_pct} {
  puts [format "ok   SLVT %d of %d cells, %.2f%% (at most %.0f%%)" $slvt $cells $slvt_pct $max_slvt_pct]
} else {
  incr failures
  puts [format "FAIL SLVT %d of %d cells, %.2f%%, over %.0f%%" $slvt $cells $slvt_pct $max_slvt_pct]
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
if {$hold_pct < $max_hold_pct} {
  puts [format "ok   %d hold buffers, %.1f of %.1f um2 of cell area, %.2f%% (under %.0f%%)" \
    $hold_buffers $hold_area $cell_area $hold_pct $max_hold_pct]
} else {
  incr failures
  puts [format "FAIL %d hold buffers, %.1f of %.1f um2 of cell area, %.2f%%, not under %.0f%%" \
    $hold_buffers $hold_area $cell_area $hold_pct $max_hold_pct]
}

if {$failures} {
  error "check_shares: $failures failures"
}
puts "check_shares: all passed"
