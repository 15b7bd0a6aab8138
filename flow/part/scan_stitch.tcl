# SCAN CHAINS
# Ten segments of equal length, one for each tenth of the die from west to east, next to their
# scan ports. Each runs north along the west half of its strip and back south along the east half.
# A lockup latch, open while clk is low, takes scan_in first, so that the segment before it,
# wherever it lies and however late its clock, does not break hold at the first flop.
source flow/scan_chains.tcl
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

    lassign [lindex $order 0] x y
    set buffered [buffer_scan_in $segment $x $y]
    set link [add_lockup "scan_lockup_$segment" $buffered $clock $x $y "scan_link_$segment"]
    set link [stitch_flops [lmap entry $order { lindex $entry 2 }] $link]

    lassign [lindex $order end] x y
    set tied [buffer_scan_out $segment $link $x $y]
    if {$tied ne "NULL"} { lappend tied_nets [$tied getName] }
}
puts "SCAN $segments segments of [lsort -integer -unique $lengths] flops, $count in all"

# DEAD DRIVERS
puts "SCAN removed [remove_dead_drivers $tied_nets] tie and buffer cells of the scan outputs"
