read_sdc $::env(TOP_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The flow closes functional operation, but scan_en stays free while placing, so that it gets a buffer
# tree to every scan flop like any other wide net.
unset_case_analysis [get_ports scan_en]
