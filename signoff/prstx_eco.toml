include = ["signoff/prstx.limits.toml", "signoff/prstx_crossings.toml", "signoff/prstx_bumps.toml"]
name = "prstx_eco"
design = "eco/prstx_eco.json"
patience = 10

[files]
synth = "build/prstx_eco/synth/prstx.v"
def = "build/prstx_eco/tree/prstx/final/prstx.def"
gds = "build/prstx_eco/tree/prstx/final/prstx.gds"

# release 1.5 changes the top's control logic in the metal layers alone, on the spare cells of release 1.4
[frozen]
start = "build/prstx/final/prstx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.5 takes the fixes of the run, sync and commit control onto spare cells of the routed release 1.4 top, so every cell, place, pin and the clock tree stay as released"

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

[[goal]]
figure = "placed_cells"
max = 34000

# the change connects spare cells and routes the nets whose pins it changed; the mapping in the Release notes
# derives 33 such nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
