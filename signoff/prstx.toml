include = ["signoff/prstx.limits.toml", "signoff/prstx_crossings.toml", "signoff/prstx_bumps.toml"]
design = "designs/prstx.json"
patience = 10

[files]
synth = "build/prstx/synth/prstx.v"
def = "build/prstx/final/prstx.def"
gds = "build/prstx/final/prstx.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "prstx_lane"
lef = "build/prstx_lane/views/prstx_lane.lef"
gds = "build/prstx_lane/final/prstx_lane.gds"
lib = { slow = "build/prstx_lane/views/prstx_lane_SS.lib", typical = "build/prstx_lane/views/prstx_lane_TT.lib", fast = "build/prstx_lane/views/prstx_lane_FF.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the top's own segment through a lockup latch that opens on the falling edge, to give the first lane's first flop half a cycle of hold in scan_shift"

[[mode]]
name = "func"
sdc = ["constraints/prstx_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/prstx_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL has the scan ports alone"

# the placed top, spares included, taps and fill aside
[[goal]]
figure = "placed_cells"
max = 34000
