# units: ps and fF

# the lane alone, timed from its views in a wrapper that brings every pin out as a port of the same name. the views
# fold the lane's own clock latency into every arc, so each budget is moved by the clock arrival, early or late, at
# the register that it counts from. the arrivals of each corner stand in prstx_lane_clock_arrival.tcl beside this
# file, and the corner is that of the loaded view.
set prstx_lane_folder [file dirname [file normalize [info script]]]
if {![file exists $prstx_lane_folder/prstx_lane_clock_arrival.tcl]} {
  error "prstx_lane_handoff_func.sdc: no prstx_lane_clock_arrival.tcl beside it, read the copy that was handed over with the views"
}
source $prstx_lane_folder/prstx_lane_clock_arrival.tcl
regsub {^prstx_lane_} [get_name [get_property [get_lib_cells */prstx_lane] library]] {} prstx_lane_view_corner
proc prstx_lane_arrival {clock} {
  return [dict get $::prstx_lane_clock_arrival func $::prstx_lane_view_corner $clock]
}

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]

# clk_div4 of the top's carrier buffer, which sends the samples on the clk_core edges of the lane's own clk_div4
create_clock -name clk_div4 -period 3764 -waveform {0 470.5}
set_clock_uncertainty -setup 113.0 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# the lane's own clk_div4 rises on every fourth clk_core edge and captures the samples. the views relate every arc to
# the clk_core pin, so clk_div4 is named again on that pin and the samples are timed against it alone, which checks
# them 3,764 ps after launch. the timer lets no clock pass a pin that is the source of a generated clock, so the
# other ports get a copy of clk_core named on the same pin.
set prstx_lane_block [get_cells -quiet -hierarchical -filter "ref_name == prstx_lane"]
if {[llength $prstx_lane_block] != 1} {
  error "prstx_lane_handoff_func.sdc: the design holds [llength $prstx_lane_block] prstx_lane instances, not one"
}
set block [get_full_name $prstx_lane_block]
set prefix [string map {/ .} $block]
set clock_pin [get_pins $block/clk_core]
create_generated_clock -name $prefix.clk_core -source $clock_pin -master_clock clk_core -combinational -add $clock_pin
create_generated_clock -name $prefix.clk_div4 -source $clock_pin -master_clock clk_core -edges {1 2 9} -add $clock_pin
set core [get_clocks $prefix.clk_core]
set divided [get_clocks $prefix.clk_div4]
set_clock_uncertainty -setup 28.3 $core
set_clock_uncertainty -setup 113.0 $divided
set_clock_uncertainty -hold 8 [list $core $divided]
set_propagated_clock [list $core $divided]

set pins [get_pins [lmap port {in_data* in_valid} {string cat $block/ $port}]]
set_false_path -to $core -through $pins
set pins [get_pins [lmap port {run cfg_gain* upd_* sync_in rst_n scan_in*} {string cat $block/ $port}]]
set_false_path -to $divided -through $pins
set pins [get_pins [lmap port {out_data* out_valid scan_out*} {string cat $block/ $port}]]
set_false_path -from $divided -through $pins

# the views' clock-to-output arcs hold no on-chip variation, which the lane's own constraints put on every cell and
# wire, so the lane's delay arcs are derated here as those constraints derate them
set_timing_derate -early 0.95 -cell_delay $prstx_lane_block
set_timing_derate -late 1.05 -cell_delay $prstx_lane_block

# functional mode: the views were written with scan_mode and scan_en low
set_case_analysis 0 [get_pins $block/scan_mode]
set_case_analysis 0 [get_pins $block/scan_en]
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# loads
set_load 5 [all_outputs]

# west: samples from the top's carrier buffer on clk_div4
set samples [get_ports {in_data* in_valid}]
lassign [prstx_lane_arrival clk_div4] early late
set_input_delay -clock clk_div4 -max [expr {1882 + $late}] $samples
set_input_delay -clock clk_div4 -min $early $samples

# west and east: clk_core inputs, taken on the ungated branch
set core_inputs [get_ports {run cfg_gain* upd_* sync_in rst_n scan_in*}]
lassign [prstx_lane_arrival clk_core_free] early late
set_input_delay -clock clk_core -max [expr {470.5 + $late}] $core_inputs
set_input_delay -clock clk_core -min $early $core_inputs
set_output_delay -clock clk_core -max [expr {470.5 - $early}] [get_ports scan_out*]
set_output_delay -clock clk_core -min [expr {-$late}] [get_ports scan_out*]
# scan_out carries shift data alone and nothing reads it in functional mode, and the chain leaves through a lockup
# latch that opens on the falling edge, so the functional path to the pin is cut here and timed in scan_shift only
set_false_path -to [get_ports scan_out*]

# east: samples to the combiner, from the gated back end
set samples [get_ports {out_data* out_valid}]
lassign [prstx_lane_arrival clk_core_gated] early late
set_output_delay -clock clk_core -max [expr {470.5 - $early}] $samples
set_output_delay -clock clk_core -min [expr {-$late}] $samples
