include = "signoff/loughrea_brc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/loughrea_brc.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/loughrea_brc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loughrea_brc.shift.sdc"]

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
