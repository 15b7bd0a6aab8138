source flow/part/setup.tcl
read_db $build/6_final.odb

# GDS
# The cells' layouts come from the kit's libraries of all three thresholds. The SRAM macros
# have no layout in the kit and stay as empty cells of their abstracts' size.
set cell_layouts [lmap vt {R L SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {^fakeram} $build/6_final.gds
