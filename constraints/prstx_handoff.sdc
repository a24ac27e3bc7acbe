# units: ps and fF

# the views fold the block's own clock latency into every arc, so the clocks are propagated from the block's pins and
# each budget is moved by the clock arrival, early or late, at the register that it counts from. the handed-over copy
# of this file begins with those arrivals for each corner, and the corner is that of the loaded view.
if {![info exists ::prstx_clock_arrival]} {
  error "prstx_handoff.sdc: no clock arrivals, read the copy that was handed over with the views"
}
regsub {^prstx_} [get_name [get_property [get_lib_cells */prstx] library]] {} ::prstx_view_corner
proc prstx_arrival {clock} {
  return [dict get $::prstx_clock_arrival $::prstx_view_corner $clock]
}

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk, asynchronous to clk_core, with no port of the block timed between the two
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clk_div4 of the sender and receiver outside, which sync_in keeps on the same clk_core edges as the block's own
create_clock -name clk_div4 -period 3764 -waveform {0 470.5}
set_clock_uncertainty -setup 113.0 -from [get_clocks clk_div4] -to [get_clocks clk_core]
set_clock_uncertainty -setup 113.0 -from [get_clocks clk_core] -to [get_clocks clk_div4]
set_clock_uncertainty -hold 8 -from [get_clocks clk_div4] -to [get_clocks clk_core]
set_clock_uncertainty -hold 8 -from [get_clocks clk_core] -to [get_clocks clk_div4]

# the block captures the carrier, feedback and occasion inputs and launches tready on its own clk_div4, which rises
# on every fourth clk_core edge and which sync_in aligns with the sender's divider. the views relate these arcs to
# clk_core alone, so setup is moved to the fourth clk_core edge after launch and hold back to the launch edge
set_multicycle_path -setup -end 4 -from [get_clocks clk_div4] -to [get_clocks clk_core]
set_multicycle_path -hold -end 3 -from [get_clocks clk_div4] -to [get_clocks clk_core]
set_multicycle_path -setup -start 4 -from [get_clocks clk_core] -to [get_clocks clk_div4]
set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to [get_clocks clk_div4]

set_propagated_clock [get_clocks {clk_core pclk}]

# functional mode: the views were written with scan_mode and scan_en low, and the chip must hold them so
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# bounded to one period of its clock with no hold check
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# south: scan data in functional mode, half a clk_core period
lassign [prstx_arrival clk_core_free] early late
set_input_delay -clock clk_core -max [expr {470.5 + $late}] [get_ports scan_in*]
set_input_delay -clock clk_core -min $early [get_ports scan_in*]
set_output_delay -clock clk_core -max [expr {470.5 - $early}] [get_ports scan_out*]
set_output_delay -clock clk_core -min [expr {-$late}] [get_ports scan_out*]
# scan_out carries shift data alone and nothing reads it in functional mode, and the chain leaves through a lockup
# latch that opens on the falling edge, so the functional path to the pin is cut here and timed in scan_shift only
set_false_path -to [get_ports scan_out*]
