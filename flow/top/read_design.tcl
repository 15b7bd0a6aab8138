set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(KIT_DIR)/lef/fakeram7_256x34.lef
read_lef $::env(PART_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(KIT_DIR)/lib/NLDM/fakeram7_256x34.lib
read_liberty $::env(PART_LIB)
