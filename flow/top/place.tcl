source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(RESULTS)/floorplan.odb
source $::env(FLOW_DIR)/read_constraints.tcl

# PORT BUFFERS
buffer_ports

# EFFORT
set_effort high

# GLOBAL PLACEMENT
# Cells keep a small gap beside the macros, whose pins need room to escape.
set_macro_extension 2
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# FENCES OFF
# The port units' fences have done their work once the registers stand by their ports. Repair buffers
# join no fence and would be legalized outside it, far from the ports, so the fences go before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPAIR
estimate_parasitics -placement
repair_design
# The repair aims 15 ps past the target, so that it keeps rebuilding the slow repeater chains of the
# partitions' far outputs instead of stopping at the first ends that meet.
repair_timing -setup -setup_margin 15

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(RESULTS)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(RESULTS)/place_hold.rpt

write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def
