# units: ps and fF

# clk_core of the chip at 100 MHz for shift
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# the neighbour's divider has no bypass, so its clk_div4 runs at a quarter of the shift clock
create_generated_clock -name neighbour_clk_div4 -source [get_ports clk_core] -edges {1 5 9} \
  [get_pins u_neighbour/u_divider1/QN]
set_clock_uncertainty -setup 1200 [get_clocks neighbour_clk_div4]
set_clock_uncertainty -hold 8 [get_clocks neighbour_clk_div4]

set_propagated_clock [all_clocks]
