set corners {slow fast}
source flow/part/setup.tcl
read_db $build/6_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/l1d_part.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# Signals keep to M2 through M6, the partition's top layer, and clocks to M4 and up. A route
# that ends with overflow stops the step here.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
global_route -end_incremental
check_placement
save_stage 6_2_grt

# Detailed routing starts only with setup within 2% of the period and hold within 5 ps; the
# routed repair below takes the rest.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "GLOBAL ROUTE setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -18 || $hold_slack < -5} {
    puts "GLOBAL ROUTE timing too far off for detailed routing"
    exit 1
}

# ANTENNAS
# ASAP7 has no antenna rules, so this finds nothing unless a rule is added.
if {[check_antennas] > 0} { repair_antennas -jumper_only }

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_time_limit 3000 -verbose 1

# REPAIR ON EXTRACTED ROUTES
# Sign-off takes its own register for the mean clock arrival that the ports count from, up to
# 10 ps later than ours, so setup keeps 15 ps in hand.
source $::env(ROUTED_REPAIR)
routed_repair 15 3 $platform/rcx_patterns.rules [list -output_drc $build/route_drc.rpt -droute_time_limit 1500] 1
set_thread_count 4
save_stage 6_3_route

# FILL
# Fillers only: they hold nothing but the rails, so they cannot break spacing to the routes.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
save_stage 6_final

# ROUTER CHECK
detailed_route -check_only -output_drc $build/final_drc.rpt

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
source flow/part/report.tcl
