include = ["signoff/loughrea_brc.limits.toml", "signoff/feed_$feed.toml"]
design = "design.json"
patience = 3

# Supply feed points of the drop analysis (scripts/feed_points.py writes them). The block is signed off on
# 16 um bumps at 43.2 x 42 um per rail; -D feed=NAME runs the analysis on a coarser chip grid.
[vars]
feed = "bumps"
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
from = ["u_cfg_cross.apply_seen", "u_cfg_cross.hold_ack", "u_snapshot.snap_done", "u_merge.out_valid", "u_timebase.run", "u_timebase.arm_near", "u_resampler_a.u_window.overflow", "u_resampler_a.u_window.underflow", "u_resampler_a.u_window.overrange", "u_resampler_b.u_window.overflow", "u_resampler_b.u_window.underflow", "u_resampler_b.u_window.overrange"]
reason = "acknowledges and single-bit status levels, from the core into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.counts_held"]
to = ["u_cfg_cross.counts_ring"]
reason = "multi-bit status held in the core and taken by the ring only after the synchronized acknowledge of its own request"

# HAND-OFF VIEWS
# The committed views equal the ones that make views writes from the final layout.
[[rebuilt]]
committed = "views/loughrea_brc.lef"
built = "build/views/loughrea_brc.lef"

[[rebuilt]]
committed = "views/loughrea_brc.SS.lib"
built = "build/views/loughrea_brc.SS.lib"

[[rebuilt]]
committed = "views/loughrea_brc.FF.lib"
built = "build/views/loughrea_brc.FF.lib"

[[rebuilt]]
committed = "views/loughrea_brc.func.SS.sdc"
built = "build/views/loughrea_brc.func.SS.sdc"

[[rebuilt]]
committed = "views/loughrea_brc.func.FF.sdc"
built = "build/views/loughrea_brc.func.FF.sdc"

[[rebuilt]]
committed = "views/loughrea_brc.shift.SS.sdc"
built = "build/views/loughrea_brc.shift.SS.sdc"

[[rebuilt]]
committed = "views/loughrea_brc.shift.FF.sdc"
built = "build/views/loughrea_brc.shift.FF.sdc"
