# units: ps and fF

# every prstx instance of the design, timed from its views, once the design's own clocks reach its clk_core and
# pclk pins
set prstx_blocks [get_cells -quiet -hierarchical -filter "ref_name == prstx"]
if {[llength $prstx_blocks] == 0} {
  error "prstx_handoff_instance.sdc: the design holds no prstx instance"
}

# the carrier, feedback and occasion inputs are captured, and tready launched, on the block's own clk_div4, which
# rises on the clk_core edges 0, 4, 8 after the edge that samples sync_in high. the views relate these arcs to the
# clk_core pin alone, so clk_div4 is named again on that pin, on those edges, and these ports are timed against it
# alone. a sender or receiver that sync_in keeps on the same edges is then checked 3,764 ps after launch for setup
# and on the launch edge for hold, and one on other edges is not. the timer lets no clock pass a pin that is the
# source of a generated clock, so the other ports get a copy of clk_core named on the same pin.
set prstx_divided_ports {s*_axis_tdata* s*_axis_tvalid s*_axis_tready fb_data* fb_valid prs_occasion}
set prstx_core_ports {sync_in rst_n scan_in* scan_out* dac_data* dac_valid}

foreach instance $prstx_blocks {
  set block [get_full_name $instance]
  set clock_pin [get_pins $block/clk_core]
  set master [get_property $clock_pin clocks]
  if {[llength $master] != 1} {
    error "prstx_handoff_instance.sdc: $block/clk_core carries [llength $master] clocks, not one"
  }
  if {[llength [get_property [get_pins $block/pclk] clocks]] != 1} {
    error "prstx_handoff_instance.sdc: $block/pclk carries no clock"
  }
  set prefix [string map {/ .} $block]
  create_generated_clock -name $prefix.clk_core -source $clock_pin -master_clock [get_name $master] -combinational \
    -add $clock_pin
  create_generated_clock -name $prefix.clk_div4 -source $clock_pin -master_clock [get_name $master] -edges {1 2 9} \
    -add $clock_pin
  set core [get_clocks $prefix.clk_core]
  set divided [get_clocks $prefix.clk_div4]
  set_clock_uncertainty -setup 28.3 $core
  set_clock_uncertainty -setup 113.0 $divided
  set_clock_uncertainty -hold 8 [list $core $divided]
  set_propagated_clock [list $core $divided]

  set pins [get_pins [lmap port $prstx_divided_ports {string cat $block/ $port}]]
  set_false_path -to $core -through [get_pins $pins -filter "direction == input"]
  set_false_path -from $core -through [get_pins $pins -filter "direction == output"]
  set pins [get_pins [lmap port $prstx_core_ports {string cat $block/ $port}]]
  set_false_path -to $divided -through [get_pins $pins -filter "direction == input"]
  set_false_path -from $divided -through [get_pins $pins -filter "direction == output"]

  # the views' clock-to-output arcs hold no on-chip variation, which the block's own constraints put on every cell
  # and wire, so the instance's delay arcs are derated here as those constraints derate them
  set_timing_derate -early 0.95 -cell_delay $instance
  set_timing_derate -late 1.05 -cell_delay $instance

  # functional mode: the views were written with scan_mode and scan_en low
  set_case_analysis 0 [get_pins $block/scan_mode]
  set_case_analysis 0 [get_pins $block/scan_en]

  # rst_n and presetn are asserted asynchronously and released through the block's reset synchronizers, so they
  # have no hold check
  set_false_path -hold -through [get_pins [list $block/rst_n $block/presetn]]
}
