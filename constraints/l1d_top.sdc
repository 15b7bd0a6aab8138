source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 900 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 10000 [get_ports tck]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk tck}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tag macros have only a typical view, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_* tap_*} -filter "direction == output"]

# LOAD AND STORE PORTS
set core_arrival [at_mean_arrival clk]
set lsu_inputs [get_ports {ld0_* ld1_* st_*} -filter "direction == input"]
set lsu_outputs [get_ports {ld0_* ld1_* st_*} -filter "direction == output"]
set_input_delay {*}$core_arrival -max 360 $lsu_inputs
set_input_delay {*}$core_arrival -min 0 $lsu_inputs
set_output_delay {*}$core_arrival -max 360 $lsu_outputs
set_output_delay {*}$core_arrival -min 0 $lsu_outputs

# FILL AND INVALIDATE PORTS
set l2_inputs [get_ports {fill_* inv_*} -filter "direction == input"]
set l2_outputs [get_ports {fill_* inv_*} -filter "direction == output"]
set_input_delay {*}$core_arrival -max 450 $l2_inputs
set_input_delay {*}$core_arrival -min 0 $l2_inputs
set_output_delay {*}$core_arrival -max 450 $l2_outputs
set_output_delay {*}$core_arrival -min 0 $l2_outputs

# AHB-LITE PORTS
set bus_arrival [at_mean_arrival hclk]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$bus_arrival -max 1250 $ahb_inputs
set_input_delay {*}$bus_arrival -min 0 $ahb_inputs
set_output_delay {*}$bus_arrival -max 1250 $ahb_outputs
set_output_delay {*}$bus_arrival -min 0 $ahb_outputs

# TAP PORTS
set tap_arrival [at_mean_arrival tck]
set_input_delay {*}$tap_arrival -max 5000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_arrival -min 0 [get_ports {tap_tms tap_tdi}]

# TDO is launched on the falling edge of tck and sampled on the next one, as IEEE 1149.1 times it.
set_output_delay {*}$tap_arrival -clock_fall -max 5000 [get_ports tap_tdo]
set_output_delay {*}$tap_arrival -clock_fall -min 0 [get_ports tap_tdo]

# SCAN PORTS
# The chains shift only while scan_en is 1, and the shift mode times them at 10 ns against the tester.
# Here scan_en is 0, so scan_in reaches no register and scan_out carries nothing that is read. The ports
# get the tester's budget, scan_in is bounded by the shift period, since it may enter a chain on any
# clock, and scan_out is left untimed. Hold from scan_in stays, so that the flow, which closes this
# mode, also pads the first flop of each chain for the shift.
set_input_delay {*}$core_arrival -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# LOCKUP LATCHES
# The chains' lockup latches carry nothing at core clock, but one whose input comes after its opening edge
# borrows, and a borrowing latch reports a slack of exactly 0, which hides the margin of every other end.
# They may not borrow, so that each is timed like a flop at its opening edge, tighter than its real limit.
# The latches join with the chains during placement, so the netlists before that have none.
set lockup_latches [all_registers -level_sensitive]
if {[llength $lockup_latches]} {
    set_max_time_borrow 0 $lockup_latches
}

# RESETS
# Each reset port enters its domain through a two-flop synchronizer, so its delay is bounded by that domain's period and not held.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# hresetn also enters the core clock's domain, where it shuts the register crossing within two core cycles.
set_max_delay 900 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_ahb_reset_core.stage1*/D]

# The TAP is reset asynchronously by trst_n, so its recovery is bounded by one tck period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CROSSINGS
# The bus and TAP clocks each cross only to and from the core clock, through a two-flop synchronizer or a
# handshake. Each crossing is bounded by the core period, so that a synchronized word arrives within one
# core cycle, and is not held.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {hclk tck}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks {hclk tck}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {hclk tck}]
set_false_path -hold -from [get_clocks {hclk tck}] -to [get_clocks clk]

# The MBIST status that the TAP captures from clk holds still from done until the next start, and the TAP
# captures it only after done has passed its synchronizer into tck, two tck periods later. One tck period
# bounds it, since the partitions' fail bits cross the whole die.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_test_ctrl.u_tap.data_shift*/D}]
