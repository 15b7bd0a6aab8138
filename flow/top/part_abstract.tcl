# PLACED PARTITION ABSTRACT
# One corner a session, since with several loaded every view would take the slow clock-to-output.
foreach lib $::env(PART_LIBS) {
  read_liberty $lib
}
read_liberty $::env(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib
read_db $::env(PART_DB)
read_sdc $::env(PART_SDC)
source $::env(KIT_DIR)/setRC.tcl

estimate_parasitics -placement
write_timing_model -library_name l1d_part -cell_name l1d_part $::env(ABSTRACT)/l1d_part_$::env(PART_CORNER).lib
if {$::env(PART_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)/l1d_part.lef
}
