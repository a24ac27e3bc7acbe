# units: ps and fF

# every prstx instance of the design in scan shift, timed from its scan shift views once the design's own shift clock
# reaches its clk_core pin. the clock arrivals beside this file are read for the chip's port budgets.
set prstx_folder [file dirname [file normalize [info script]]]
if {![file exists $prstx_folder/prstx_clock_arrival.tcl]} {
  error "prstx_handoff_instance_scan_shift.sdc: no prstx_clock_arrival.tcl beside it, read the copy that was handed over"
}
source $prstx_folder/prstx_clock_arrival.tcl

set prstx_blocks [get_cells -quiet -hierarchical -filter "ref_name == prstx"]
if {[llength $prstx_blocks] == 0} {
  error "prstx_handoff_instance_scan_shift.sdc: the design holds no prstx instance"
}
set prstx_library [get_name [get_property [lindex [get_lib_cells */prstx] 0] library]]
if {![string match prstx_scan_shift_* $prstx_library]} {
  error "prstx_handoff_instance_scan_shift.sdc: the loaded view is $prstx_library, not a scan shift view"
}

foreach instance $prstx_blocks {
  set block [get_full_name $instance]
  set clock_pin [get_pins $block/clk_core]
  set master [get_property $clock_pin clocks]
  if {[llength $master] != 1} {
    error "prstx_handoff_instance_scan_shift.sdc: $block/clk_core carries [llength $master] clocks, not one"
  }
  # the views and the 4 ns budgets hold for shift at up to 100 MHz
  if {[get_property $master period] < 10000} {
    error "prstx_handoff_instance_scan_shift.sdc: $block/clk_core runs at [get_property $master period] ps, under 10,000"
  }

  # clk_core at 100 MHz
  set prefix [string map {/ .} $block]
  create_generated_clock -name $prefix.clk_core -source $clock_pin -master_clock [get_name $master] -combinational \
    $clock_pin
  set_clock_uncertainty -setup 300 [get_clocks $prefix.clk_core]
  set_clock_uncertainty -hold 8 [get_clocks $prefix.clk_core]
  set_propagated_clock [get_clocks $prefix.clk_core]

  # pclk is replaced by clk_core inside, so its pin carries nothing in scan shift
  set_case_analysis 0 [get_pins $block/pclk]

  # shift mode: the views were written with scan_mode and scan_en high
  set_case_analysis 1 [get_pins $block/scan_mode]
  set_case_analysis 1 [get_pins $block/scan_en]

  # the views' clock-to-output arcs hold no on-chip variation, which the block's own constraints put on every cell
  # and wire, so the instance's delay arcs are derated here as those constraints derate them
  set_timing_derate -early 0.95 -cell_delay $instance
  set_timing_derate -late 1.05 -cell_delay $instance
}
