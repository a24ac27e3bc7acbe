include = ["signoff/prstx_lane.limits.toml", "signoff/prstx_lane_crossings.toml"]
design = "designs/prstx_lane.json"
patience = 3

[files]
synth = "build/prstx_lane/synth/prstx_lane.v"
def = "build/prstx_lane/final/prstx_lane.def"
gds = "build/prstx_lane/final/prstx_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/prstx_lane_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/prstx_lane_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL has the scan ports alone"

# port budgets of the partition: half a period of each port's own clock, in_data on clk_div4
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the lane through a lockup latch that opens on the falling edge, to give the next level's first flop half a cycle of hold in scan_shift"
