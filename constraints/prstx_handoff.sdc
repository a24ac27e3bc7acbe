# units: ps and fF

# one block timed from its views in a wrapper that brings every pin out as a port of the same name. the views fold
# the block's own clock latency into every arc, so each budget is moved by the clock arrival, early or late, at the
# register that it counts from. the arrivals of each corner stand in prstx_clock_arrival.tcl beside this file, and
# the corner is that of the loaded view.
set prstx_folder [file dirname [file normalize [info script]]]
if {![file exists $prstx_folder/prstx_clock_arrival.tcl]} {
  error "prstx_handoff.sdc: no prstx_clock_arrival.tcl beside it, read the copy that was handed over with the views"
}
source $prstx_folder/prstx_clock_arrival.tcl
regsub {^prstx_} [get_name [get_property [get_lib_cells */prstx] library]] {} prstx_view_corner
proc prstx_arrival {clock} {
  return [dict get $::prstx_clock_arrival func $::prstx_view_corner $clock]
}

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk, asynchronous to clk_core, with no port of the block timed between the two
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

set_propagated_clock [get_clocks {clk_core pclk}]

# clk_div4 of the sender and receiver outside, on the clk_core edges that sync_in gives the block's own clk_div4
create_clock -name clk_div4 -period 3764 -waveform {0 1882}
set_clock_uncertainty -setup 113.0 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# the block's own clk_div4 and the modes of its pins
source $prstx_folder/prstx_handoff_instance.sdc

# functional mode at the wrapper's ports too
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# loads
set_load 5 [all_outputs]

# west: carrier inputs and tready on clk_div4
set carriers [get_ports {s*_axis_tdata* s*_axis_tvalid}]
lassign [prstx_arrival clk_div4_buf] early late
set_input_delay -clock clk_div4 -max [expr {1700 + $late}] $carriers
set_input_delay -clock clk_div4 -min $early $carriers
set_output_delay -clock clk_div4 -max [expr {1700 - $early}] [get_ports s*_axis_tready]
set_output_delay -clock clk_div4 -min [expr {-$late}] [get_ports s*_axis_tready]

# west: APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
lassign [prstx_arrival pclk] early late
set_input_delay -clock pclk -max [expr {3500 + $late}] $apb_inputs
set_input_delay -clock pclk -min $early $apb_inputs
set_output_delay -clock pclk -max [expr {3500 - $early}] $apb_outputs
set_output_delay -clock pclk -min [expr {-$late}] $apb_outputs

# south: feedback samples and the occasion strobe on clk_div4
set south [get_ports {fb_data* fb_valid prs_occasion}]
lassign [prstx_arrival clk_div4_free] early late
set_input_delay -clock clk_div4 -max [expr {1900 + $late}] $south
set_input_delay -clock clk_div4 -min $early $south

# east: sync on clk_core
lassign [prstx_arrival clk_core_free] early late
set_input_delay -clock clk_core -max [expr {400 + $late}] [get_ports sync_in]
set_input_delay -clock clk_core -min $early [get_ports sync_in]

# east: combined samples to the DAC transport block
set dac [get_ports {dac_data* dac_valid}]
lassign [prstx_arrival clk_core_comb] early late
set_output_delay -clock clk_core -max [expr {380 - $early}] $dac
set_output_delay -clock clk_core -min [expr {-$late}] $dac

# rst_n and presetn are asserted asynchronously and released through the block's reset synchronizers, so each is
# bounded to one period of its clock
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]

# south: scan data in functional mode, half a clk_core period
lassign [prstx_arrival clk_core_free] early late
set_input_delay -clock clk_core -max [expr {470.5 + $late}] [get_ports scan_in*]
set_input_delay -clock clk_core -min $early [get_ports scan_in*]
set_output_delay -clock clk_core -max [expr {470.5 - $early}] [get_ports scan_out*]
set_output_delay -clock clk_core -min [expr {-$late}] [get_ports scan_out*]
# scan_out carries shift data alone and nothing reads it in functional mode, and the chain leaves through a lockup
# latch that opens on the falling edge, so the functional path to the pin is cut here and timed in scan_shift only
set_false_path -to [get_ports scan_out*]
