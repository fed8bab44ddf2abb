include = ["signoff/loughrea_brc.limits.toml", "signoff/feed_$feed.toml", "signoff/power_$workload.toml"]
design = "design.json"
patience = 3

# Supply feed points of the drop analysis (scripts/feed_points.py writes them). The block is signed off on
# 16 um bumps at 43.2 x 42 um per rail; -D feed=NAME runs the analysis on a coarser chip grid. Power is
# judged at the heavier of the grade's two workloads, both delays at 2, as release 3.2 was; -D workload=grade
# judges the lighter one.
[vars]
feed = "bumps"
workload = "grade_delay"
layout = "build/pnr/6_final"                # -D layout=... judges another routed database, such as an ECO trial's

[files]
synth = "build/synth/loughrea_brc.v"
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
# Where a target depends on a stage output, -o keeps make from remaking that stage in the copy.
[[fault]]
name = "lane_net_load"
build = "python3 tests/faults/add_load.py 'adc_a_data[37]' 0.1"
command = "make lane-skew"
says = "band a lane 3: bit spread"
needs = ["build/pnr/6_final.odb", "build/pnr/6_final.spef"]

[[fault]]
name = "clock_leaf_load"
build = "python3 tests/faults/add_load.py clknet_leaf_3_fclk_a 0.2"
command = "make clock-checks"
says = "FAIL fclk_a skew"
needs = ["build/pnr/6_final.odb", "build/pnr/6_final.spef"]

[[fault]]
name = "delay_reset_max"
patch = "tests/faults/delay_reset_max.patch"
command = "make latency"
says = "LATENCY FAIL: above 40 core cycles"

[[fault]]
name = "delay_age_no_reset"
patch = "tests/faults/delay_age_no_reset.patch"
command = "make -o build/pnr/6_final.gds xcheck"
says = "XCHECK FAIL"
needs = ["build/pnr/6_final.v"]

[[fault]]
name = "macro_off_grid"
build = "python3 tests/faults/move_macro.py u_delay_a.g_ram.u_ram.u_macro -1.0 0"
command = "make -o build/pnr/6_final.odb floorplan-check"
says = "u_delay_a.g_ram.u_ram.u_macro: a row at y"
needs = ["build/pnr/3_place.def"]

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/cut_chain.py 'u_resampler_b.g_farrow[1].u_farrow.c0_4[7]$_DFF_P_'"
command = "make -o build/pnr/6_final.gds scan-sim"
says = "SCAN SHIFT FAIL"
needs = ["build/pnr/6_final.v"]

# A spare gate pushed one site aside after its placement, as a legalizer or a resizer could do
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/move_macro.py spare_3_2_nand2_0 0.216 0 --def_file build/pnr/6_final.def"
command = "make -o build/pnr/6_final.odb spare-check"
says = "spare_3_2_nand2_0: moved"
needs = ["build/pnr/6_final.def", "build/pnr/6_final.odb", "build/pnr/spares.txt"]

# Without the fault, make finds the floorplan current and runs nothing. The guard's pass on the signed-off
# netlist is in the floorplan stage's own log.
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

# Power at the grade's heavier workload at most 112.0 mW, typical corner, functional mode: both delays at 2,
# so that both delay RAMs are read and written on every cycle (signoff/power_grade_delay.toml). Release 2.0's
# goal of 107.0 mW was for the 5.0 GS/s workload.
[[goal]]
figure = "power_mw"
max = 112.0

# HAND-OFF VIEWS
# The committed views (release 3.4's, in their own folder) equal the ones that make views writes from the
# final layout. The LEF abstract is release 1.1's, kept as it was, so that a moved pin or a changed outline
# fails here.
[[rebuilt]]
committed = "views/loughrea_brc.lef"
built = "build/views/loughrea_brc.lef"

[[rebuilt]]
committed = "views/release_3_4/loughrea_brc.SS.lib"
built = "build/views/loughrea_brc.SS.lib"

[[rebuilt]]
committed = "views/release_3_4/loughrea_brc.FF.lib"
built = "build/views/loughrea_brc.FF.lib"

[[rebuilt]]
committed = "views/release_3_4/loughrea_brc.func.SS.sdc"
built = "build/views/loughrea_brc.func.SS.sdc"

[[rebuilt]]
committed = "views/release_3_4/loughrea_brc.func.FF.sdc"
built = "build/views/loughrea_brc.func.FF.sdc"

[[rebuilt]]
committed = "views/release_3_4/loughrea_brc.shift.SS.sdc"
built = "build/views/loughrea_brc.shift.SS.sdc"

[[rebuilt]]
committed = "views/release_3_4/loughrea_brc.shift.FF.sdc"
built = "build/views/loughrea_brc.shift.FF.sdc"
