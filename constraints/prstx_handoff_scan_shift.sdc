# units: ps and fF

# one block in scan shift, timed from its scan shift views in a wrapper that brings every pin out as a port of the
# same name. every branch runs on clk_core at 100 MHz and pclk is replaced by clk_core, and each budget is moved by
# the clock arrival at the register that it counts from, as in the functional constraints.
set prstx_folder [file dirname [file normalize [info script]]]
if {![file exists $prstx_folder/prstx_clock_arrival.tcl]} {
  error "prstx_handoff_scan_shift.sdc: no prstx_clock_arrival.tcl beside it, read the copy that was handed over"
}
source $prstx_folder/prstx_clock_arrival.tcl
regsub {^prstx_scan_shift_} [get_name [get_property [get_lib_cells */prstx] library]] {} prstx_view_corner

# clk_core at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]

# the block's clock, modes and derate, as every instance of a chip gets them
source $prstx_folder/prstx_handoff_instance_scan_shift.sdc

# shift mode at the wrapper's ports too
set_case_analysis 0 [get_ports pclk]
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# loads
set_load 5 [all_outputs]

# every port 4 ns each way, from the ungated clk_core branch
lassign [dict get $prstx_clock_arrival scan_shift $prstx_view_corner clk_core_free] early late
set inputs [get_ports {s*_axis_tdata* s*_axis_tvalid apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* fb_data*
  fb_valid prs_occasion sync_in rst_n presetn scan_in*}]
set outputs [all_outputs]
set_input_delay -clock clk_core -max [expr {4000 + $late}] $inputs
set_input_delay -clock clk_core -min $early $inputs
set_output_delay -clock clk_core -max [expr {4000 - $early}] $outputs
set_output_delay -clock clk_core -min [expr {-$late}] $outputs
