read_sdc $::env(TOP_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
