# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
set corners [dict get {SS slow TT typical FF fast} $::env(PART_CORNER)]
source flow/part/setup.tcl
read_db $build/6_final.odb
set views $build/views
file mkdir $views

# CONSTRAINTS
# The views leave the input drivers out, and the ports count from the tree's mean arrival.
set ::part_views 1
set ::clock_tree_built 1
read_sdc constraints/l1d_part.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# VIEWS
write_timing_model -library_name l1d_part -cell_name l1d_part $views/l1d_part_$::env(PART_CORNER).lib
if {$::env(PART_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/l1d_part.lef
}
