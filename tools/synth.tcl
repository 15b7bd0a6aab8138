# OPTIONS
# A black box of the top, such as a hardened partition, is given as -box {MODULE LIBERTY}.
set settings [dict create -top "" -out "" -sdc "" -files {} -box {}]
foreach {key value} $argv {
    if {![dict exists $settings $key]} { error "synth.tcl: unknown option $key" }
    if {$key eq "-box"} { dict lappend settings -box $value } else { dict set settings $key $value }
}
set top [dict get $settings -top]
set out [dict get $settings -out]
file mkdir $out
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# LIBRARIES
# Slow corner, all three thresholds. SLVT leaks most and is priced up, so that it stays far
# under the specification's cap of 25% of cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
}
foreach box [dict get $settings -box] {
    read_liberty [lindex $box 1]
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and lockup latches are put in after the
# floorplan. Clock gates come only from the RTL's own wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DLL* DHL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_layout_estimate -figures {leak_price 0.3}

# DESIGN
foreach box [dict get $settings -box] {
    read_rtl -blackbox [lindex $box 0]
}
read_rtl -top $top {*}[dict get $settings -files]

# Registers keep their names and polarity, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $settings -sdc]
# Port budgets count from the mean clock arrival at the registers, so no port path pays for the tree.
foreach clock [all_clocks] { set_clock_latency 0 $clock }

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
write_reference -findings $out/$top.ref.found $out/$top.ref.v

# REPORTS
report_results > $out/$top.results.txt
report_cell_usage -flat > $out/$top.cells.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.paths.txt
