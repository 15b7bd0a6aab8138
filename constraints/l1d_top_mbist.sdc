# TEST CONTROLS
# Memory BIST runs in functional operation with scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The tag macros take their pins from the BIST engine, so this mode times the engine's paths at core clock.
# The engine's select register keeps its name through synthesis and drives the select from its inverted output.
set_case_analysis 0 [get_pins u_test_ctrl.u_march.bist_sel*/QN]

source [file join [file dirname [info script]] l1d_top.sdc]
