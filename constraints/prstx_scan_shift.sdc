# units: ps and fF

# kit cells of the clock unit, named by hierarchy in synthesis and flat afterwards
proc unit_pin {path} {
  set flat [string map {/ .} [file dirname $path]]/[file tail $path]
  if {[llength [get_pins -quiet $flat]]} {
    return [get_pins $flat]
  }
  return [get_pins $path]
}

# clk_core at 100 MHz, reaching every branch through its root gate, and the pclk
# branch through the test input of its mux
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# the timer passes no edge through a clock gate whose test enable is held at 1, so each
# branch is named again at its root gate
foreach {branch name} {free clk_core_free comb clk_core_comb div4_free clk_core_div4_free
                       buf clk_core_buf loop clk_core_loop} {
  create_generated_clock -name $name -source [get_ports clk_core] -combinational \
    [unit_pin u_clocks/u_gate_$branch/u_icg/GCLK]
  set_clock_uncertainty -setup 300 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: the root gates are held open, the pclk branch mux takes clk_core, the
# reset synchronizers are held released, and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has only a typical view, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core_free]
set inputs [get_ports {s*_axis_tdata* s*_axis_tvalid apb_paddr* apb_psel apb_penable apb_pwrite
  apb_pwdata* fb_data* fb_valid prs_occasion sync_in rst_n presetn scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
