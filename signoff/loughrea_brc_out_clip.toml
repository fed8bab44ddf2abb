include = ["signoff/loughrea_brc.limits.toml", "signoff/feed_$feed.toml"]
design = "eco/out_clip/design.json"
patience = 3

# Release 1.1: release 1.0's database with the output clip flag added by eco/out_clip/out_clip.tcl. The
# netlist is the patched RTL's, synthesized alone, and the layout is judged against release 1.0's.
[vars]
feed = "bumps"
layout = "build/eco/out_clip/pnr/6_final"

[files]
synth = "build/eco/out_clip/synth/loughrea_brc.v"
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
from = ["u_cfg_cross.apply_seen", "u_cfg_cross.hold_ack", "u_snapshot.snap_done", "u_merge.out_valid", "u_merge.out_clip", "u_timebase.run", "u_timebase.arm_near", "u_resampler_a.u_window.overflow", "u_resampler_a.u_window.underflow", "u_resampler_a.u_window.overrange", "u_resampler_b.u_window.overflow", "u_resampler_b.u_window.underflow", "u_resampler_b.u_window.overrange"]
reason = "acknowledges and single-bit status levels, from the core into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.counts_held"]
to = ["u_cfg_cross.counts_ring"]
reason = "multi-bit status held in the core and taken by the ring only after the synchronized acknowledge of its own request"

# FROZEN
# Release 1.0's final layout is the start. The patch adds the flag, its synchronizer and the cones of the
# changed registers, so the netlist and the logic differ by design.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_merge.out_clip$_SDFFE_PP0P_", "u_cfg_cross.u_clip_sync.meta$_DFF_P_", "u_cfg_cross.u_clip_sync.q$_DFF_P_", "u_ring._1447_"]
reason = "the flag register and the two flops of its synchronizer are new sinks on leaves of the core_clk and ring_clk trees; u_ring._1447_ drove only the old input of u_ring.read_data[13] and is removed with it"

# ECO TARGETS
# Ceilings from the patched netlist's whole fan-in cone of the new and changed registers (148 gates and 3
# registers), and from the 75 base signals that the patch reads, whose drivers are the only base cells that
# can gain load (the derivation is in the run record of release 1.1).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 151

[[goal]]
figure = "cells_resized"
max = 75

# FAULTS
# The checks that the ECO's build adds, each seen to fail on a bad built input in a copy.
[[fault]]
name = "eco_lef_pin_moved"
build = "python3 tests/faults/shift_lef_pin.py build/eco/out_clip/views/loughrea_brc.lef out_valid 0.1"
command = "make BUILD=build/eco/out_clip ECO=out_clip ECO_BASE=build same-lef"
says = "differ"

[[fault]]
name = "eco_over_ceiling"
build = "sed -i 's/^set utilization_ceiling 0.56/set utilization_ceiling 0.55/' flow/settings.tcl"
command = "make BUILD=build/eco/out_clip ECO=out_clip ECO_BASE=build -o build/eco/out_clip/pnr/6_final.odb floorplan-check"
says = "above the 55.0% ceiling"
needs = ["build/eco/out_clip/pnr/6_final.odb", "build/eco/out_clip/pnr/6_final.def"]

# HAND-OFF VIEWS
# The LEF abstract is release 1.0's, since ports, pins and outline are frozen. The timing views and the plain
# constraints of release 1.1 are kept in views/out_clip/.
[[rebuilt]]
committed = "views/loughrea_brc.lef"
built = "build/eco/out_clip/views/loughrea_brc.lef"

[[rebuilt]]
committed = "views/out_clip/loughrea_brc.SS.lib"
built = "build/eco/out_clip/views/loughrea_brc.SS.lib"

[[rebuilt]]
committed = "views/out_clip/loughrea_brc.FF.lib"
built = "build/eco/out_clip/views/loughrea_brc.FF.lib"

[[rebuilt]]
committed = "views/out_clip/loughrea_brc.func.SS.sdc"
built = "build/eco/out_clip/views/loughrea_brc.func.SS.sdc"

[[rebuilt]]
committed = "views/out_clip/loughrea_brc.func.FF.sdc"
built = "build/eco/out_clip/views/loughrea_brc.func.FF.sdc"

[[rebuilt]]
committed = "views/out_clip/loughrea_brc.shift.SS.sdc"
built = "build/eco/out_clip/views/loughrea_brc.shift.SS.sdc"

[[rebuilt]]
committed = "views/out_clip/loughrea_brc.shift.FF.sdc"
built = "build/eco/out_clip/views/loughrea_brc.shift.FF.sdc"
