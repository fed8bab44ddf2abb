include = ["signoff/loughrea_brc.limits.toml", "signoff/feed_$feed.toml", "signoff/power_$workload.toml"]
design = "eco/write_hold/design.json"
patience = 3

# Release 3.2: release 3.1's routed database with configuration writes held off during a load, made by
# eco/write_hold/write_hold.tcl from spare cells and new wiring on V1 and above. The netlist is the patched
# RTL's, synthesized alone, and the layout is judged against release 3.1's as make rebuilds it.
[vars]
feed = "bumps"
workload = "grade_delay"
base = "build/pnr/6_final"
layout = "build/eco/write_hold/pnr/6_final"

[files]
synth = "build/eco/write_hold/synth/loughrea_brc.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/loughrea_brc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loughrea_brc.shift.sdc"]

# PORT BUDGETS THAT THE PROJECT SETS
# Drivers and loads of every port, the scan ends in functional mode and every port in scan shift.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# FAULTS
# Each own check is seen to fail on a bad design or a bad built input, planted in a copy of the project and
# its build. Damaged files are named by paths relative to the project, because the build link is copied too.
# make eco-TARGET runs TARGET in the change's build, whose final layout does not depend on the RTL.
[[fault]]
name = "lane_net_load"
build = "python3 tests/faults/add_load.py 'adc_a_data[37]' 0.1 --spef build/eco/write_hold/pnr/6_final.spef"
command = "make eco-lane-skew"
says = "band a lane 3: bit spread"
needs = ["build/eco/write_hold/pnr/6_final.odb", "build/eco/write_hold/pnr/6_final.spef"]

[[fault]]
name = "clock_leaf_load"
build = "python3 tests/faults/add_load.py clknet_leaf_3_fclk_a 0.2 --spef build/eco/write_hold/pnr/6_final.spef"
command = "make eco-clock-checks"
says = "FAIL fclk_a skew"
needs = ["build/eco/write_hold/pnr/6_final.odb", "build/eco/write_hold/pnr/6_final.spef"]

[[fault]]
name = "delay_reset_max"
patch = "tests/faults/delay_reset_max.patch"
command = "make eco-latency"
says = "LATENCY FAIL: above 40 core cycles"

[[fault]]
name = "delay_age_no_reset"
patch = "tests/faults/delay_age_no_reset.patch"
command = "make eco-xcheck"
says = "XCHECK FAIL"
needs = ["build/eco/write_hold/pnr/6_final.v", "build/eco/write_hold/pnr/6_final.gds", "build/eco/write_hold/metal-eco.inputs.sha256", "build/pnr/6_final.odb", "build/pnr/scan_chains.txt", "build/pnr/spares.txt"]

[[fault]]
name = "macro_off_grid"
build = "python3 tests/faults/move_macro.py u_delay_a.u_ram.u_macro -1.0 0"
command = "make eco-floorplan-check"
says = "u_delay_a.u_ram.u_macro: a row at y"
needs = ["build/pnr/3_place.def", "build/eco/write_hold/pnr/6_final.odb", "build/eco/write_hold/pnr/scan_chains.txt"]

# The ring chain's length in the list stays release 3.1's, one short of the chain that the flag flop joined.
[[fault]]
name = "ring_chain_length"
build = "python3 tests/faults/chain_length.py ring_clk -1 --chains build/eco/write_hold/pnr/scan_chains.txt"
command = "make eco-scan-sim"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/write_hold/pnr/6_final.v", "build/eco/write_hold/pnr/scan_chains.txt", "build/eco/write_hold/pnr/6_final.gds", "build/eco/write_hold/metal-eco.inputs.sha256", "build/pnr/6_final.odb", "build/pnr/scan_chains.txt", "build/pnr/spares.txt"]

# A used spare left off the change's list
[[fault]]
name = "spare_unlisted"
build = "python3 tests/faults/drop_line.py eco/write_hold/spares_used.txt spare_4_3_sdff_0"
command = "make eco-spare-check"
says = "spare_4_3_sdff_0/"
needs = ["build/eco/write_hold/pnr/6_final.def", "build/eco/write_hold/pnr/6_final.odb", "build/pnr/spares.txt"]

# Without the fault, make finds the base floorplan current and runs nothing. The guard's pass on the signed-off
# netlist is in the base floorplan stage's own log.
[[fault]]
name = "netlist_over_ceiling"
build = "python3 tests/faults/upsize_netlist.py --steps 2"
command = "make THREADS=4 -o build/synth/loughrea_brc.v build/pnr/1_floorplan.odb"
says = "above the 56.0% ceiling"
needs = ["build/synth/loughrea_brc.v", "build/pnr/1_floorplan.odb"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_a_n", "rst_b_n", "rst_ring_n"]
reason = "each domain's reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.wr_gray", "u_rx_b.wr_gray", "u_rx_a.running", "u_rx_b.running"]
reason = "Gray write pointers and the writers' running levels, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.ready"]
reason = "the core's ready level, into each forwarded clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.g_cfg[*].value", "u_ring.control", "u_cfg_cross.hold_req"]
reason = "configuration fields, apply and snapshot requests and the status request, quasi-static levels from the ring clock into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.apply_seen", "u_cfg_cross.hold_ack", "u_snapshot.snap_done", "u_merge.out_valid", "u_merge.out_clip", "u_timebase.run", "u_timebase.arm_near", "u_resampler_a.u_window.overflow", "u_resampler_a.u_window.underflow", "u_resampler_a.u_window.overrange", "u_resampler_b.u_window.overflow", "u_resampler_b.u_window.underflow", "u_resampler_b.u_window.overrange"]
reason = "acknowledges and single-bit status levels, from the core into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.counts_held"]
to = ["u_cfg_cross.counts_ring"]
reason = "multi-bit status held in the core and taken by the ring only after the synchronized acknowledge of its own request"

# METAL-ONLY CHANGE
# The start is release 3.1's routed DEF as make rebuilds it. The cells, their places and the fill are the
# base, and the supply mesh on M8 and M9 is held. M1 and the layers below it are compared as masks by
# scripts/base_masks.py, because the check counts a VIA12 on M1 as well as on V1.
[frozen]
start = "$base.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 3.2 changes the function in the metal and via masks alone, from release 3.1's spare cells"

# RELEASE 3.2 GOALS
# No cell of the base is added, removed, resized or moved. The plan counts 40 nets that the change touches:
# the 17 outputs of the spares it takes, 20 nets of the base that gain or lose a pin and three tie nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# RELEASE 3.0 GOALS
# The 1.375 GHz grade: core_clk at 8000/11 ps in the functional constraints. The specification's limit of
# 0.800 ns stays the longest period allowed, and this goal holds the constraints to the grade's.
[[goal]]
figure = "period_ns"
max = 0.7273

# Throughput and constant marker latency at the grade's rates, from the run that ends with the grade test.
[[goal]]
figure = "bench_grade_output_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_grade_marker_latency_spread_cycles"
max = 0.0

# Power at most 112.0 mW, typical corner, functional mode, at the heavier of the grade's two workloads:
# both delays at 0 (signoff/power_grade.toml) or both at 2, with the delay memories read and written on
# every cycle (signoff/power_grade_delay.toml). -D workload=NAME measures the other.
[[goal]]
figure = "power_mw"
max = 112.0

# HAND-OFF VIEWS
# The committed views of release 3.2 are in views/write_hold/. The LEF abstract is release 1.1's, kept as
# it was, so that a moved pin or a changed outline fails here.
[[rebuilt]]
committed = "views/loughrea_brc.lef"
built = "build/eco/write_hold/views/loughrea_brc.lef"

[[rebuilt]]
committed = "views/write_hold/loughrea_brc.SS.lib"
built = "build/eco/write_hold/views/loughrea_brc.SS.lib"

[[rebuilt]]
committed = "views/write_hold/loughrea_brc.FF.lib"
built = "build/eco/write_hold/views/loughrea_brc.FF.lib"

[[rebuilt]]
committed = "views/write_hold/loughrea_brc.func.SS.sdc"
built = "build/eco/write_hold/views/loughrea_brc.func.SS.sdc"

[[rebuilt]]
committed = "views/write_hold/loughrea_brc.func.FF.sdc"
built = "build/eco/write_hold/views/loughrea_brc.func.FF.sdc"

[[rebuilt]]
committed = "views/write_hold/loughrea_brc.shift.SS.sdc"
built = "build/eco/write_hold/views/loughrea_brc.shift.SS.sdc"

[[rebuilt]]
committed = "views/write_hold/loughrea_brc.shift.FF.sdc"
built = "build/eco/write_hold/views/loughrea_brc.shift.FF.sdc"
