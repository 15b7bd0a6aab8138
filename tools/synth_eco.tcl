# The patched top goes through the base's own script and settings, with two additions. The modules that
# the patch changes are kept whole (-keep), so that their ports stay nets that the routed top also
# computes and the ECO can cut the new cones there, and the netlist is written flat all the same.
# They are built in place, with the arrival times of the whole design at their ports: built once on
# their own, the victim choice took the late valid and PLRU rows as early as the fence and came out nine
# levels deep behind them.
set keep {}
set base_argv {}
foreach {key value} $argv {
    if {$key eq "-keep"} { set keep $value } else { lappend base_argv $key $value }
}
set argv $base_argv
if {[llength $keep]} {
    set_keep_hierarchy -in_place {*}$keep
}
rename write_netlist write_hierarchical_netlist
proc write_netlist {args} {
    write_hierarchical_netlist -flat {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
