# SCAN FLOPS
# Every DFFHQNxN becomes SDFHxN of the same threshold and name. Both take the rising edge and drive
# QN only, so D, CLK and QN keep their nets; SE goes to scan_en, and SI waits for the stitch.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set other_sequential {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        lappend other_sequential [$inst getName]
    }
}
puts "SCAN swapped $swapped flops; other sequential cells: [llength $other_sequential] $other_sequential"
