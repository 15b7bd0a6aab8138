source flow/part/setup.tcl
read_db $build/2_power.odb
read_sdc constraints/l1d_part.sdc
source $platform/setRC.tcl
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
# The test inputs are left free until the reports, so that they get port buffers and scan_en a
# buffer tree to every flop like any other wide net; the functional mode holds them constant.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
save_stage 3_scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65
save_stage 4_global

# SCAN CHAINS
source flow/part/scan_stitch.tcl
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
# Setup repair keeps 30 ps in hand for the clock tree and the routes still to come.
repair_timing -setup -setup_margin 30

# DETAILED PLACEMENT
detailed_placement
check_placement
save_stage 5_placed

# REPORTS
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
