# TEST CONTROLS
# Functional operation holds scan and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] l1d_top.sdc]
