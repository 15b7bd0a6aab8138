source flow/part/setup.tcl

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
set netlist $build/synth/l1d_part.v
if {[info exists ::env(PART_NETLIST)]} { set netlist $::env(PART_NETLIST) }
read_verilog $netlist
link_design l1d_part
read_sdc constraints/l1d_part.sdc
source $platform/setRC.tcl

# DIE
# Macros and standard cells fill 62% of the core, which is twice as wide as it is high.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($macro_area + $cell_area) / 0.62}]
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_height [expr {$row_height * round(sqrt($core_area / 2.0) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "DIE %.2f x %.2f um, core %.2f x %.2f um, macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $macro_area $cell_area \
    [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each sub-bank is one row of ten macros along the north edge, sub-bank 1 outermost. The macros form
# facing pairs (the left one mirrored, so that both pin edges face the channel between them), and
# each channel holds the row register, decoder, encoder and write-hold of the pair's two ways.
# The check macros pair in the middle, within two pairs of every way that they serve.
proc macro_index {inst} {
    # The first two numbers in an instance name are its sub-bank and its way or check macro.
    lrange [regexp -all -inline {\d+} [$inst getName]] 0 1
}
set data_macros {}
set check_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend data_macros [list {*}[macro_index $inst] $inst] }
        fakeram7_256x32 { lappend check_macros [list {*}[macro_index $inst] $inst] }
    }
}
set row_width 0.0
foreach entry [concat $data_macros $check_macros] {
    if {[lindex $entry 0] == 0} { set row_width [expr {$row_width + [[[lindex $entry 2] getMaster] getWidth] / double($dbu)}] }
}
set channel [expr {$site_width * floor(($core_width - $row_width) / 5.0 / $site_width)}]
puts [format "MACROS %d data, %d check, row %.2f um, channels %.2f um" \
    [llength $data_macros] [llength $check_macros] $row_width $channel]

set macro_height 42.0
# The two rows stand apart by a few tracks. Abutted, the lower macro's top pin cannot be reached
# without breaking M4 spacing to the macro above it.
set row_gap 0.576
foreach bank {0 1} {
    set ways [lsort -integer -index 1 [lsearch -all -inline -index 0 $data_macros $bank]]
    set checks [lsort -integer -index 1 [lsearch -all -inline -index 0 $check_macros $bank]]
    set order [concat [lrange $ways 0 3] $checks [lrange $ways 4 7]]
    set y [expr {$margin + $core_height - (2 - $bank) * $macro_height - (1 - $bank) * $row_gap}]
    set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    set x $margin
    foreach {left right} $order {
        set left_inst [lindex $left 2]
        set right_inst [lindex $right 2]
        place_macro -macro_name [$left_inst getName] -location [list $x $y] -orientation MY
        set x [expr {$x + [[$left_inst getMaster] getWidth] / double($dbu) + $channel}]
        place_macro -macro_name [$right_inst getName] -location [list $x $y] -orientation R0
        set x [expr {$x + [[$right_inst getMaster] getWidth] / double($dbu)}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 0.54

# PINS
# Every port lies on the south edge, which faces the spine. The clock enters at the middle, and the
# scan ports of segment i lie in the i-th tenth of the edge, where that segment's flops are.
# The other ports go where their logic is, by a trial placement.
set free_ports {}
foreach port [get_ports *] {
    if {![regexp {^(clk|rst_n|scan_in.*|scan_out.*)$} [get_name $port]]} { lappend free_ports [get_name $port] }
}
set_io_pin_constraint -region bottom:* -pin_names $free_ports
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names {clk rst_n}
set strip [expr {$die_width / 10.0}]
for {set i 0} {$i < 10} {incr i} {
    set_io_pin_constraint -region bottom:[expr {$i * $strip + 1}]-[expr {($i + 1) * $strip - 1}] \
        -pin_names [list scan_in\[$i\] scan_out\[$i\]]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
