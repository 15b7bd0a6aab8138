# TIMING
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK TREE
foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    puts [format "CLOCK %s mean register latency %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# CELLS
report_design_area
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set by_threshold [dict create R 0 L 0 SL 0]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr by_threshold $vt }
}
set cells [tcl::mathop::+ {*}[dict values $by_threshold]]
puts [format "CELLS %d cells, %.0f um2, RVT %d LVT %d SLVT %d, SLVT %.1f%%" $cells $cell_area \
    [dict get $by_threshold R] [dict get $by_threshold L] [dict get $by_threshold SL] \
    [expr {100.0 * [dict get $by_threshold SL] / $cells}]]
puts [format "HOLD %d buffers, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
