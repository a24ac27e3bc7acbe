# units: ps and fF

# clk_core at 100 MHz, reaching every branch through its root gate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# kit cells of the clock unit, named by hierarchy in synthesis and flat afterwards
proc unit_pin {path} {
  set flat [string map {/ .} [file dirname $path]]/[file tail $path]
  if {[llength [get_pins -quiet $flat]]} {
    return [get_pins $flat]
  }
  return [get_pins $path]
}

# the timer passes no edge through a clock gate whose test enable is held at 1, so each
# branch is named again at its root gate
foreach {branch name} {free clk_core_free core clk_core_gated div2 clk_core_div2 div4 clk_core_div4} {
  create_generated_clock -name $name -source [get_ports clk_core] -combinational \
    [unit_pin u_clocks/u_gate_$branch/u_icg/GCLK]
  set_clock_uncertainty -setup 300 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: the root gates are held open, so every branch is clk_core, and every scan
# flop takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core_free]
set inputs [get_ports {in_data* in_valid run cfg_gain* upd_* sync_in rst_n scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
