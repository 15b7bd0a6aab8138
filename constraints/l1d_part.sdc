# The sign-off run sets the mode (func, shift or mbist), and the flow closes func.
set part_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set part_mode $::env(SIGNOFF_MODE) }

# CLOCK
if {$part_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    set_clock_uncertainty -setup 300 [get_clocks clk]
} else {
    create_clock -name clk -period 900 [get_ports clk]
    set_clock_uncertainty -setup 27 [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# TEST CONTROLS
# Shift holds both test inputs high; func and mbist hold them low. The BIST select is a register,
# so both arms of every macro input multiplexer are timed at core clock in func and mbist alike.
if {$part_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
# The timing views are written without the driver, which the model would count into every arc
# on top of the top's own driver.
if {![info exists ::part_views] || !$::part_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [list]
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] ni {clk scan_en scan_mode} && ![string match scan_in* [get_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs [list]
foreach port [get_ports -filter "direction == output"] {
    if {![string match scan_out* [get_name $port]]} { lappend data_outputs $port }
}

# Every port meets a register of the top across the spine, up to 560 um away. The top keeps 650 ps
# of each crossing for its own register, the spine and its logic, and the partition keeps 250 ps for
# a port buffer and the wire to its boundary register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 650 $data_inputs

# A register of the top launches every data input, so the pin cannot change before that register's
# clock-to-output. The fastest flop in the top, DFFHQNx1 in SLVT at FF, takes 22.3 ps at its least
# slew and load, 21.1 ps under the early derate; no wire is counted, so the top must keep at least
# 20 ps from its clock edge to these pins. At 0 the inputs took about 40 ps of hold buffers at FF,
# which cost twice that against the setup budget at SS.
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 650 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan segments shift at 100 MHz with the specification's 5 ns outside each scan port; in the
# functional modes they take the data budget.
if {$part_mode eq "shift"} {
    set_input_delay {*}$outside -max 5000 $scan_inputs
    set_output_delay {*}$outside -max 5000 $scan_outputs
} else {
    set_input_delay {*}$outside -max 650 $scan_inputs
    set_output_delay {*}$outside -max 650 $scan_outputs
}
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs

# In func and mbist scan_en is low, so no flop takes what a scan input carries, and the top leaves
# these paths untimed too. Their setup is dropped; hold stays, since the flow repairs it here with
# scan_en free for the slower shift, where the tester may change the pin at the edge.
if {$part_mode ne "shift"} {
    set_false_path -setup -from $scan_inputs
}

# RESET
# With scan_mode low, rst_n reaches only its boundary register, but synthesis merges the scan
# bypass into the reset logic of every register, where case analysis does not cut it. In func and
# mbist such a path changes nothing, so its setup may take a second cycle; its hold stays on the
# first edge, which shift also needs. make prove-reset-bypass proves this on the routed netlist.
if {$part_mode ne "shift"} {
    set bypass_ends {}
    foreach pin [all_registers -data_pins] {
        if {![string match rst_q* [get_full_name $pin]]} { lappend bypass_ends $pin }
    }
    set_multicycle_path -setup 2 -from [get_ports rst_n] -to $bypass_ends
    set_multicycle_path -hold 1 -from [get_ports rst_n] -to $bypass_ends
}
