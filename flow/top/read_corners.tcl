set_thread_count $::env(THREADS)

# LIBRARIES
# The slow and fast corners together, each with the partition's view of that corner. The tag macros
# have one view for both.
read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(KIT_DIR)/lef/fakeram7_256x34.lef
read_lef $::env(PART_LEF)
define_corners slow fast
foreach corner {slow fast} {
  set suffix [dict get {slow SS fast FF} $corner]
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner $corner [string map [list _SS_ _${suffix}_] $lib]
  }
  read_liberty -corner $corner $::env(KIT_DIR)/lib/NLDM/fakeram7_256x34.lib
  read_liberty -corner $corner [string map [list _SS.lib _$suffix.lib] $::env(PART_LIB)]
}
