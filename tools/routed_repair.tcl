# REPAIR ON EXTRACTED ROUTES
# The layout tool's own repair. Each round is routed, extracted and kept only where it gains; a
# thorough repair also keeps small gains and runs further rounds.
proc routed_repair {setup_margin hold_margin rules route_args {thorough 0}} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin]
  if {$thorough} {
    lappend options -all_gains -more_rounds
  }
  repair_routed_timing {*}$options -extract_args [list -ext_model_file $rules] -route_args $route_args
}
