source flow/part/setup.tcl
read_db $build/2_power.odb
read_sdc constraints/l1d_part.sdc
source $platform/setRC.tcl
# Port delays are fixed times, not shares of the period.
set_signoff_aim -ports 0
set_routing_layers -signal M2-M6 -clock M4-M6

# CELLS
# Repair sizes within RVT and LVT. SLVT stays with the few cells that synthesis chose, well under
# the specification's cap of 25% of cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}

# SCAN FLOPS
source flow/part/scan_swap.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# PORT BUFFERS
# Every switching port gets a buffer. The test inputs are under case analysis, which buffer_ports
# passes over, so they get theirs by name.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
save_stage 3_scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65
save_stage 4_global

# SCAN CHAINS
source flow/part/scan_stitch.tcl
global_connect

# REPAIR
# scan_en reaches every flop and is constant in the functional mode, so it is buffered explicitly.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement
save_stage 5_placed

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set by_threshold [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr by_threshold $vt }
}
set cells [tcl::mathop::+ {*}[dict values $by_threshold]]
puts [format "THRESHOLDS RVT %d LVT %d SLVT %d of %d cells, SLVT %.1f%%" \
    [dict get $by_threshold R] [dict get $by_threshold L] [dict get $by_threshold SL] $cells \
    [expr {100.0 * [dict get $by_threshold SL] / $cells}]]
