set corners {slow fast}
source flow/part/setup.tcl
read_db $build/5_placed.odb
read_sdc constraints/l1d_part.sdc
source $platform/setRC.tcl
# The platform prices clock wires at the M5 of a finished tree rather than its own average of 51 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}

# SRAM CLOCK PINS
# The tree builder would give the twenty macros a tree of their own, early against the registers
# and their hold. Take them off the clock and hang them on the register tree once it is built.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
}

# CLOCK TREE
clock_tree_synthesis -max_skew 25

# SRAMS ON THE TREE
# Each macro gets a buffer like the leaf buffer nearest to its clock pin, driven from that
# leaf's own input, so that its clock arrives with the registers around it. Leaves behind a
# clock gate are passed over, since the macros take the free-running clock.
source flow/macro_clocks.tcl
set count [hang_macro_clocks $block $macro_pins sram]
puts "SRAM CLOCKS $count macro clock pins on buffers beside their nearest leaves"

# SRAM BRANCHES
# The macro buffers land on the input nets of register leaves. Nine of them along the north edge
# stretch one such net across the partition, which made every register leaf on it up to 36 ps late.
# Each net that takes macro buffers and register leaves therefore gets a copy of its driver, placed
# beside it, which takes the macro buffers over and leaves the leaves as the tree builder balanced them.
set shared_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set macro_buffers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
            lappend macro_buffers $iterm
        } else {
            incr others
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || !$others || ![llength $macro_buffers]} continue
    lappend shared_nets [list $driver $macro_buffers]
}
set branch 0
foreach shared $shared_nets {
    lassign $shared driver macro_buffers
    set copy [odb::dbInst_create $block [$driver getMaster] "sram_clock_driver_$branch"]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block "sram_clock_branch_$branch"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach iterm $macro_buffers {
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    incr branch
}
puts "SRAM BRANCHES $branch leaf input nets give their macro buffers a driver of their own"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# PORT BUDGETS AGAINST THE TREE
set ::clock_tree_built 1
read_sdc constraints/l1d_part.sdc
set_propagated_clock [all_clocks]
# Repair sees scan_en free, so that the chains get hold buffers at core clock, which covers the
# slower shift. scan_mode stays low: its reset bypass would time rst_n straight into every
# register's reset at core clock, a path that only the 100 MHz shift has.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
# Both corners at once. Setup keeps 20 ps in hand for the routes, and hold 5 ps for the flat
# timing of the top, which reads hold inside a block a few picoseconds worse. A larger hold margin
# costs the input ports, whose hold buffers, sized at the fast corner, take twice as long at the
# slow one, where the same paths need setup.
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

# DETAILED PLACEMENT
detailed_placement
check_placement
save_stage 6_1_cts

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
source flow/part/report.tcl
