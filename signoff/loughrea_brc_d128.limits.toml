kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
# Derivative loughrea_brc_d128: four 32x46 elastic buffers, and five 128x64 register files, two of them
# the 128-cycle band delays and three the calibration snapshots
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeregfile_128x64 = 3.0

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "fclk_a"
modes = ["func"]
period_ns = 1.818                   # 4.4 GS/s / 8
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "fclk_b"
modes = ["func"]
period_ns = 1.951                   # 4.1 GS/s / 8
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# CLOCKS, SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "fclk_a"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "fclk_b"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# ADC BUSES: stable 350 ps before to 350 ps after each rising edge at the pins
[[timing.port]]
name = "adc_a_*"
modes = ["func"]
input_ns = [0.350, 1.468]
against = "pin"

[[timing.port]]
name = "adc_b_*"
modes = ["func"]
input_ns = [0.350, 1.601]
against = "pin"

# OUTPUT TO THE ACQUISITION-MEMORY WRITER
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.360]

# TIMEBASE SYNC PULSE
[[timing.port]]
name = "timebase_sync"
modes = ["func"]
input_ns = [0.0, 0.320]

# REGISTER RING
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_id*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# THROUGHPUT: four samples every core cycle
[[goal]]
figure = "bench_output_samples_per_cycle"
min = 4.0

# ADC MARKER TO OUTPUT MARKER CONSTANT TO THE CYCLE ACROSS RESETS
[[goal]]
figure = "bench_marker_latency_spread_cycles"
max = 0.0

# OUTLINE: the block's outline fixed at its RTL freeze (52% starting utilization, 1.4:1, die 174.528 x
# 127.440 um), kept by the derivative so that it drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 22242.0
