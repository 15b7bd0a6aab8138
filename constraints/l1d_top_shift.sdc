# TEST CONTROLS
# Shifting holds scan and test mode on, so every flop takes its scan input and every reset comes from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives every clock at 10 ns in phase, so the chains cross between them through lockup latches.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks {clk hclk tck}]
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
set_load 10 [get_ports {tap_* scan_*} -filter "direction == output"]

# SCAN PORTS
set tester_arrival [at_mean_arrival clk]
set_input_delay {*}$tester_arrival -max 5000 [get_ports scan_in*]
set_input_delay {*}$tester_arrival -min 0 [get_ports scan_in*]

# Every chain ends in a lockup latch, open while clk is low, so scan_out changes after the falling edge,
# and the tester strobes it against that edge, as it does tap_tdo.
set_output_delay {*}$tester_arrival -clock_fall -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester_arrival -clock_fall -min 0 [get_ports scan_out*]

# TAP PORTS
set tap_arrival [at_mean_arrival tck]
set_input_delay {*}$tap_arrival -max 5000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_arrival -min 0 [get_ports {tap_tms tap_tdi}]

# TDO is launched on the falling edge of tck and sampled on the next one, as IEEE 1149.1 times it.
set_output_delay {*}$tap_arrival -clock_fall -max 5000 [get_ports tap_tdo]
set_output_delay {*}$tap_arrival -clock_fall -min 0 [get_ports tap_tdo]

# FUNCTIONAL PORTS
# The tester drives and strobes the other ports like the scan ports, and holds them while it shifts.
# The bus ports keep to hclk, whose tree reaches its registers about 450 ps before clk's.
set functional_inputs [get_ports {ld0_* ld1_* st_* fill_* inv_*} -filter "direction == input"]
set functional_outputs [get_ports {ld0_* ld1_* st_* fill_* inv_*} -filter "direction == output"]
set_input_delay {*}$tester_arrival -max 5000 $functional_inputs
set_input_delay {*}$tester_arrival -min 0 $functional_inputs
set_output_delay {*}$tester_arrival -max 5000 $functional_outputs
set_output_delay {*}$tester_arrival -min 0 $functional_outputs

set bus_arrival [at_mean_arrival hclk]
set bus_inputs [get_ports ahb_* -filter "direction == input"]
set bus_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$bus_arrival -max 5000 $bus_inputs
set_input_delay {*}$bus_arrival -min 0 $bus_inputs
set_output_delay {*}$bus_arrival -max 5000 $bus_outputs
set_output_delay {*}$bus_arrival -min 0 $bus_outputs

# FUNCTIONAL DATA
# While scan_en is high every scan flop takes its scan input, so nothing that reaches its D pin is taken,
# on any clock. The kit's scan flops state their D checks regardless of SE, so the hold of those pins is
# false here from other registers. Their setup stays, which the 10 ns shift period meets with room, so
# that every crossing keeps a bound, and so does the hold from the ports, which the tester drives. The
# chains, their lockup latches, the partitions' scan inputs and the flops off the chains stay timed.
# make prove-scan-select proves this on the routed netlists of the top and the partition.
set functional_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {![string match */D [get_full_name $pin]]} continue
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend functional_data $pin }
}
set_false_path -hold -from [all_registers] -to $functional_data

# RESETS
# In scan mode each reset reaches its flops straight from the port, which the tester holds during a shift.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]
