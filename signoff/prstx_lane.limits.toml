# Hilda-PRSTX lane partition: the specification's limits.
kind = "block"
kit = "asap7"

# planned 24,000 cells; a ceiling of twice that
cells = 48000

[limits]
# 3% per rail, shared as 2.5% for the top and 0.5% within a lane
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# targets are at SS, 0.63 V, 100 C
[power]
corner = "SS"

[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_div2*"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["clk_div4*"]
modes = ["func"]
period_ns = 3.764
uncertainty_ns = [0.008, 0.1130]

# scan shift at 100 MHz on the clk_core pin
[[timing.clock]]
name = ["clk_core*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# outline at 58% starting utilization, from the frozen RTL's synthesis (108.0 x 54.0 um)
[[goal]]
figure = "die_area_um2"
max = 5860
