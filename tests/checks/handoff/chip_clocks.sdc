# units: ps and fF

# clk_core and pclk of the chip, at its ports
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# the neighbour's clk_div4 from its divider flop, rising on the clk_core edges 0, 4, 8 after the sampled sync, as
# every block's own clk_div4 does; neighbour_shift moves it by that many clk_core periods
set shift [expr {[info exists ::neighbour_shift] ? $::neighbour_shift : 0}]
create_generated_clock -name neighbour_clk_div4 -source [get_ports clk_core] \
  -edges [list [expr {1 + 2 * $shift}] [expr {5 + 2 * $shift}] [expr {9 + 2 * $shift}]] \
  [get_pins u_neighbour/u_divider1/QN]
set_clock_uncertainty -setup 113.0 [get_clocks neighbour_clk_div4]
set_clock_uncertainty -hold 8 [get_clocks neighbour_clk_div4]

set_propagated_clock [all_clocks]
