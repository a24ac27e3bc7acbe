# units: ps and fF

# kit cells of the clock unit, named by hierarchy in synthesis and flat afterwards
proc unit_pin {path} {
  set flat [string map {/ .} [file dirname $path]]/[file tail $path]
  if {[llength [get_pins -quiet $flat]]} {
    return [get_pins $flat]
  }
  return [get_pins $path]
}

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# free clk_core branch: the timer takes a clock gate whose enable is tied high for a
# constant and passes no edge through it, so the branch is named again at its gate
create_generated_clock -name clk_core_free -source [get_ports clk_core] -combinational \
  [unit_pin u_clocks/u_gate_free/u_icg/GCLK]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core_free]
set_clock_uncertainty -hold 8 [get_clocks clk_core_free]

# clk_div2 and clk_div4: the root gates pass one clk_core pulse in 2 and in 4, so each
# divided clock keeps the clk_core high phase
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [unit_pin u_clocks/u_gate_div2/u_icg/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [unit_pin u_clocks/u_gate_div4/u_icg/GCLK]
set_clock_uncertainty -setup 56.5 [get_clocks clk_div2]
set_clock_uncertainty -setup 113.0 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks {clk_div2 clk_div4}]

# gated clk_core branch, named at its root gate so that the out_data budget counts from
# the back end's own registers
create_generated_clock -name clk_core_gated -source [get_ports clk_core] -combinational \
  [unit_pin u_clocks/u_gate_core/u_icg/GCLK]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core_gated]
set_clock_uncertainty -hold 8 [get_clocks clk_core_gated]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: the root gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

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

# west: samples from the top's carrier buffer, on the lane's own clk_div4
set samples [get_ports {in_data* in_valid}]
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -max 1882 $samples
set_input_delay {*}$outside -min 0 $samples

# west and east: clk_core inputs, taken on the ungated branch
set core_inputs [get_ports {run cfg_gain* upd_* sync_in rst_n scan_in*}]
set outside [at_mean_arrival clk_core_free]
set_input_delay {*}$outside -max 470.5 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 470.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_out carries shift data alone and nothing reads it in functional mode, and the chain
# leaves through a lockup latch that opens on the falling edge, so the functional path to
# the pin is cut here and timed in scan_shift only
set_false_path -to [get_ports scan_out*]

# east: samples to the combiner, from the gated back end
set samples [get_ports {out_data* out_valid}]
set outside [at_mean_arrival clk_core_gated]
set_output_delay {*}$outside -max 470.5 $samples
set_output_delay {*}$outside -min 0 $samples
