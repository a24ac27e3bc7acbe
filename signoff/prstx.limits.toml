# Hilda-PRSTX top: the specification's limits.
kind = "block"
kit = "asap7"

# planned 16,000 cells; a ceiling of twice that
cells = 32000

[limits]
# 3% per rail, shared as 2.5% for the top and 0.5% within a lane
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# targets are at SS, 0.63 V, 100 C; each SRAM counts as 3 mW
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

# the top's own logic has no clk_div2 branch, so this entry may bind nothing there
[[timing.clock]]
name = ["clk_div2*"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.0565]
optional = true

[[timing.clock]]
name = ["clk_div4*"]
modes = ["func"]
period_ns = 3.764
uncertainty_ns = [0.008, 0.1130]

[[timing.clock]]
name = ["pclk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on the clk_core pin
[[timing.clock]]
name = ["clk_core*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west: carrier inputs on clk_div4
[[timing.port]]
name = ["s*_axis_tdata", "s*_axis_tvalid"]
modes = ["func"]
input_ns = [0.0, 1.7]

[[timing.port]]
name = ["s*_axis_tready"]
modes = ["func"]
output_ns = [0.0, 1.7]

# west: APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# south: feedback and occasion strobe on clk_div4
[[timing.port]]
name = ["fb_*", "prs_occasion"]
modes = ["func"]
input_ns = [0.0, 1.9]

# east: combined output and sync on clk_core
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["sync_in"]
modes = ["func"]
input_ns = [0.0, 0.4]

# any other synchronous port: half its clock each way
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

# throughput and update timing, from the testbench's FIGURE lines
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_update_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_update_spread_cycles"
max = 0

[[goal]]
figure = "bench_max_loop_latency_div4_cycles"
max = 26

# outline at 52% starting utilization, from the frozen RTL's synthesis (191.808 x 246.240 um)
[[goal]]
figure = "die_area_um2"
max = 47350
