# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

source /opt/signoff/sdc.tcl

# MODE
# Scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed so that resets are controlled from the pins
set_case_analysis 1 [get_ports test_mode]

# SHIFT CLOCKS
# Each chain shifts on its own domain's clock, every clock at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fclk_a -period 10000 [get_ports fclk_a]
set_clock_uncertainty -setup 50 [get_clocks fclk_a]
set_clock_uncertainty -hold 10 [get_clocks fclk_a]

create_clock -name fclk_b -period 10000 [get_ports fclk_b]
set_clock_uncertainty -setup 50 [get_clocks fclk_b]
set_clock_uncertainty -hold 10 [get_clocks fclk_b]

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

# PORTS BY DOMAIN
# The tester changes every input between 1 and 2 ns after the edge of the clock of the domain behind it,
# and strobes the outputs 2 ns before the next edge. Chain 0
# shifts on fclk_a, chain 1 on fclk_b, chain 2 on ring_clk and chains 3 to 23 on core_clk.
set core_outside [at_mean_arrival core_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 3} {$chain < 24} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [list timebase_sync rst_core_n {*}$core_scan_in]]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 1000 $core_inputs
set core_outputs [get_ports [list {out_data[*]} out_valid out_marker {*}$core_scan_out]]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set a_outside [at_mean_arrival fclk_a]
set a_inputs [get_ports {adc_a_data[*] adc_a_over[*] adc_a_marker rst_a_n scan_in[0]}]
set_input_delay {*}$a_outside -max 2000 $a_inputs
set_input_delay {*}$a_outside -min 1000 $a_inputs
set_output_delay {*}$a_outside -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$a_outside -min 0 [get_ports {scan_out[0]}]

set b_outside [at_mean_arrival fclk_b]
set b_inputs [get_ports {adc_b_data[*] adc_b_over[*] adc_b_marker rst_b_n scan_in[1]}]
set_input_delay {*}$b_outside -max 2000 $b_inputs
set_input_delay {*}$b_outside -min 1000 $b_inputs
set_output_delay {*}$b_outside -max 2000 [get_ports {scan_out[1]}]
set_output_delay {*}$b_outside -min 0 [get_ports {scan_out[1]}]

set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_id[*] rst_ring_n scan_in[2]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 1000 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[2]}]
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
