# units: ps and fF

# the lane alone in scan shift, timed from its scan shift views in a wrapper that brings every pin out as a port of
# the same name. every branch runs on clk_core at 100 MHz, and each budget is moved by the clock arrival at the
# register that it counts from, as in the functional constraints.
set prstx_lane_folder [file dirname [file normalize [info script]]]
if {![file exists $prstx_lane_folder/prstx_lane_clock_arrival.tcl]} {
  error "prstx_lane_handoff_scan_shift.sdc: no prstx_lane_clock_arrival.tcl beside it, read the copy that was handed over"
}
source $prstx_lane_folder/prstx_lane_clock_arrival.tcl
regsub {^prstx_lane_scan_shift_} [get_name [get_property [get_lib_cells */prstx_lane] library]] {} \
  prstx_lane_view_corner

# clk_core at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]

# shift mode: the views were written with scan_mode and scan_en high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# the views' clock-to-output arcs hold no on-chip variation, which the lane's own constraints put on every cell and
# wire, so the lane's delay arcs are derated here as those constraints derate them
set_timing_derate -early 0.95 -cell_delay [get_cells -hierarchical -filter "ref_name == prstx_lane"]
set_timing_derate -late 1.05 -cell_delay [get_cells -hierarchical -filter "ref_name == prstx_lane"]

# loads
set_load 5 [all_outputs]

# every port 4 ns each way, from the ungated clk_core branch
lassign [dict get $prstx_lane_clock_arrival scan_shift $prstx_lane_view_corner clk_core_free] early late
set inputs [get_ports {in_data* in_valid run cfg_gain* upd_* sync_in rst_n scan_in*}]
set outputs [all_outputs]
set_input_delay -clock clk_core -max [expr {4000 + $late}] $inputs
set_input_delay -clock clk_core -min $early $inputs
set_output_delay -clock clk_core -max [expr {4000 - $early}] $outputs
set_output_delay -clock clk_core -min [expr {-$late}] $outputs
