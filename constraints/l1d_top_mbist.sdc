# TEST CONTROLS
# Memory BIST runs in functional operation with scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The tag macros take their pins from the BIST engine, so this mode times the engine's paths at core clock.
set_case_analysis 1 [get_pins -of_objects [get_nets bist_sel] -filter "direction == output"]

source [file join [file dirname [info script]] l1d_top.sdc]
