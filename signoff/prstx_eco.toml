include = ["signoff/prstx.limits.toml", "signoff/prstx_crossings.toml", "signoff/prstx_bumps.toml"]
name = "prstx_eco"
design = "eco/prstx_eco.json"
patience = 10

[files]
synth = "build/prstx_eco/synth/prstx.v"
def = "build/prstx_eco/tree/prstx/final/prstx.def"
gds = "build/prstx_eco/tree/prstx/final/prstx.gds"

# the routed top of release 1.2 keeps its ports, pins, cells, places and clock tree; the change adds logic cells
# and wires
[frozen]
start = "build/prstx/final/prstx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 changes the enables of the two update gates by a functional ECO on the routed release 1.2 top"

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

# the layout adds at most 18% to the 28,771 synthesized cells of release 1.1 (39,891 placed in that release)
[[goal]]
figure = "placed_cells"
max = 34000

# the ECO adds the new enable logic of the fields' gate and moves nothing
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0
