# SCAN CHAINS
# Ten segments of equal length, one for each tenth of the die from west to east, next to their
# scan ports. Each runs north along the west half of its strip and back south along the east half.
# A lockup latch, open while clk is low, takes scan_in first, so that the segment before it,
# wherever it lies and however late its clock, does not break hold at the first flop.
set block [ord::get_db_block]
set segments 10
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set clock [$block findNet clk]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set first 0
set lengths {}
set tied_nets {}
for {set segment 0} {$segment < $segments} {incr segment} {
    set size [expr {$count / $segments + ($segment < $count % $segments)}]
    set strip [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
    set half [expr {$size / 2}]
    set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
    lappend lengths $size

    set scan_in [$block findBTerm "scan_in\[$segment\]"]
    set scan_out [$block findBTerm "scan_out\[$segment\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$segment\]"]
        $scan_in connect $in_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$segment"]
    [$buffer findITerm A] connect $in_net
    set buffered [odb::dbNet_create $block "scan_in_$segment"]
    [$buffer findITerm Y] connect $buffered
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$segment"]
    [$lockup findITerm D] connect $buffered
    [$lockup findITerm CLK] connect $clock
    set link [odb::dbNet_create $block "scan_link_$segment"]
    [$lockup findITerm Q] connect $link
    lassign [lindex $order 0] x y
    foreach inst [list $buffer $lockup] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    foreach entry $order {
        set flop [lindex $entry 2]
        [$flop findITerm SI] connect $link
        set link [[$flop findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_[$flop getName]"]
            [$flop findITerm QN] connect $link
        }
    }

    # The RTL ties scan_out low; the segment's last QN takes the port over from the tie, through a
    # port buffer of its own, since the functional logic still reads that QN.
    set tied [$scan_out getNet]
    $scan_out disconnect
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$segment"]
    [$buffer findITerm A] connect $link
    set out_net [odb::dbNet_create $block "scan_out_$segment"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    lassign [lindex $order end] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$tied ne "NULL"} { lappend tied_nets [$tied getName] }
}
puts "SCAN $segments segments of [lsort -integer -unique $lengths] flops, $count in all"

# Cells that drove only the tied scan outputs now drive nothing; take them out.
set removed 0
set pending [lsort -unique $tied_nets]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "SCAN removed $removed tie and buffer cells of the scan outputs"
