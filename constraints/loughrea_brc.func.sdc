# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

source /opt/signoff/sdc.tcl

# MODE
# Functional operation: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

# CORE CLOCK
# 8000/11 ps, the 5.5 GS/s grid. The 5.0 GS/s configuration runs the same layout at 800 ps.
set core_period 727.3
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# LOW-BAND FORWARDED CLOCK
create_clock -name fclk_a -period 1818 [get_ports fclk_a]
set_clock_uncertainty -setup 50 [get_clocks fclk_a]
set_clock_uncertainty -hold 10 [get_clocks fclk_a]

# UPPER-BAND FORWARDED CLOCK
create_clock -name fclk_b -period 1951 [get_ports fclk_b]
set_clock_uncertainty -setup 50 [get_clocks fclk_b]
set_clock_uncertainty -hold 10 [get_clocks fclk_b]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# LOW-BAND ADC BUS
# Data are stable from 350 ps before to 350 ps after each rising edge at the pins, so the budget is taken
# against the clock pin, not the tree.
set adc_a_inputs [get_ports {adc_a_data[*] adc_a_over[*] adc_a_marker}]
set_input_delay -clock fclk_a -max 1468 $adc_a_inputs
set_input_delay -clock fclk_a -min 350 $adc_a_inputs

# UPPER-BAND ADC BUS
set adc_b_inputs [get_ports {adc_b_data[*] adc_b_over[*] adc_b_marker}]
set_input_delay -clock fclk_b -max 1601 $adc_b_inputs
set_input_delay -clock fclk_b -min 350 $adc_b_inputs

# OUTPUT TO THE ACQUISITION-MEMORY WRITER
set core_outside [at_mean_arrival core_clk]
set out_ports [get_ports {out_data[*] out_valid out_marker}]
set_output_delay {*}$core_outside -max 360 $out_ports
set_output_delay {*}$core_outside -min 0 $out_ports

# TIMEBASE SYNC
set_input_delay {*}$core_outside -max 320 [get_ports timebase_sync]
set_input_delay {*}$core_outside -min 0 [get_ports timebase_sync]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_id[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chain 0 shifts on fclk_a, chain 1 on fclk_b, chain 2 on ring_clk and chains 3 to 23 on core_clk. In this mode
# scan_en holds the shift path off, so the ends only need a budget on their own clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 3} {$chain < 24} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set a_outside [at_mean_arrival fclk_a]
set_input_delay {*}$a_outside -max 900 [get_ports {scan_in[0]}]
set_input_delay {*}$a_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$a_outside -max 900 [get_ports {scan_out[0]}]
set_output_delay {*}$a_outside -min 0 [get_ports {scan_out[0]}]

set b_outside [at_mean_arrival fclk_b]
set_input_delay {*}$b_outside -max 900 [get_ports {scan_in[1]}]
set_input_delay {*}$b_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$b_outside -max 900 [get_ports {scan_out[1]}]
set_output_delay {*}$b_outside -min 0 [get_ports {scan_out[1]}]

set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[2]}]

# RESETS
# Each reset is asserted asynchronously and released through its own two-flop synchronizer, so the pin is
# bounded rather than timed to a clock.
set reset_ports [get_ports {rst_core_n rst_a_n rst_b_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Reset pins: asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSINGS
# Gray pointers, synchronized levels and held status words are the only crossings. Each is bounded to one core
# period, which keeps a Gray pointer's bits within one code of each other at the receiving flops and leaves the
# synchronizers their full settling time. Hold is not checked between asynchronous clocks.

# The low band's Gray write pointer and running level into the core: asynchronous, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fclk_a] -to [get_clocks core_clk]
# The low band's Gray write pointer and running level into the core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fclk_a] -to [get_clocks core_clk]

# The core's ready level into the low-band receiver: asynchronous, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk_a]
# The core's ready level into the low-band receiver: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk_a]

# The upper band's Gray write pointer and running level into the core: asynchronous, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fclk_b] -to [get_clocks core_clk]
# The upper band's Gray write pointer and running level into the core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fclk_b] -to [get_clocks core_clk]

# The core's ready level into the upper-band receiver: asynchronous, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk_b]
# The core's ready level into the upper-band receiver: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk_b]

# Configuration fields, apply and snapshot requests, and the status request level: asynchronous, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Configuration fields, apply and snapshot requests, and the status request level: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status levels, held status words, acknowledges and the snapshot done level: asynchronous, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Status levels, held status words, acknowledges and the snapshot done level: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
