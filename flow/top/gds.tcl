source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(RESULTS)/final.odb

# GDS
# The cells' layouts come from the kit's libraries of all three thresholds and the partitions' from their
# own GDS. The tag macros have no layout in the kit and stay as empty cells of their abstracts' size.
set cell_layouts [lmap vt {R L SL} { file join $::env(KIT_DIR) gds asap7sc7p5t_28_${vt}_220121a.gds }]
lappend cell_layouts $::env(PART_GDS)
write_gds -tech $::env(KIT_DIR)/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {^fakeram} $::env(RESULTS)/final.gds
