# units: ps and fF

# kit cells of the clock unit, named by hierarchy in synthesis and flat afterwards
proc unit_pin {path} {
  set flat [string map {/ .} [file dirname $path]]/[file tail $path]
  if {[llength [get_pins -quiet $flat]]} {
    return [get_pins $flat]
  }
  return [get_pins $path]
}

# clk_core, which also reaches the four lanes' clock pins
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# free clk_core branch: the timer takes a clock gate whose enable is tied high for a
# constant and passes no edge through it, so the branch is named again at its gate
create_generated_clock -name clk_core_free -source [get_ports clk_core] -combinational \
  [unit_pin u_clocks/u_gate_free/u_icg/GCLK]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core_free]
set_clock_uncertainty -hold 8 [get_clocks clk_core_free]

# clk_div4 branches: the root gates pass one clk_core pulse in 4, so each keeps the
# clk_core high phase; the gated two are clocks of their own because the carrier budgets
# count from the buffer branch's registers
create_generated_clock -name clk_div4_free -source [get_ports clk_core] -edges {1 2 9} \
  [unit_pin u_clocks/u_gate_div4_free/u_icg/GCLK]
create_generated_clock -name clk_div4_buf -source [get_ports clk_core] -edges {1 2 9} \
  [unit_pin u_clocks/u_gate_buf/u_icg/GCLK]
create_generated_clock -name clk_div4_loop -source [get_ports clk_core] -edges {1 2 9} \
  [unit_pin u_clocks/u_gate_loop/u_icg/GCLK]
set_clock_uncertainty -setup 113.0 [get_clocks {clk_div4_free clk_div4_buf clk_div4_loop}]
set_clock_uncertainty -hold 8 [get_clocks {clk_div4_free clk_div4_buf clk_div4_loop}]

# gated clk_core branch, named at its root gate so that the dac budget counts from the
# combiner's own registers
create_generated_clock -name clk_core_comb -source [get_ports clk_core] -combinational \
  [unit_pin u_clocks/u_gate_comb/u_icg/GCLK]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core_comb]
set_clock_uncertainty -hold 8 [get_clocks clk_core_comb]

# pclk, through the pclk branch mux
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: the pclk branch mux takes pclk, so its test input carries no clock,
# and the root gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# the timer's clock network does not follow the case analysis into the pclk mux, and
# would take clk_core through its test input to the APB registers as a second clock;
# that input carries a clock only in scan_shift
set_disable_timing -from B1 -to Y [get_cells -of_objects [unit_pin u_clocks/u_mux_pclk/u_mux/Y]]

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

# pclk crossings: configuration and read-back words are held stable while a two-flop
# synchronizer passes the request or acknowledge, so each path is bounded to one
# clk_core period, less than the two synchronizer stages, and needs no hold check
set core_clocks [get_clocks {clk_core clk_core_free clk_core_comb clk_div4_free clk_div4_buf clk_div4_loop}]
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to $core_clocks
set_max_delay -ignore_clock_latency 941 -from $core_clocks -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks pclk]

# rst_n and presetn are asynchronous and reach only the reset synchronizers' clear pins
# and what those clear, so each is bounded to one period of its clock with no hold check
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# west: carrier inputs, taken by the buffer branch of the top's own clk_div4
set carriers [get_ports {s*_axis_tdata* s*_axis_tvalid}]
set outside [at_mean_arrival clk_div4_buf]
set_input_delay {*}$outside -max 1700 $carriers
set_input_delay {*}$outside -min 0 $carriers
set_output_delay {*}$outside -max 1700 [get_ports s*_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s*_axis_tready]

# west: APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 3500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 3500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# south: feedback samples and the occasion strobe, on the ungated clk_div4 branch
set south [get_ports {fb_data* fb_valid prs_occasion}]
set outside [at_mean_arrival clk_div4_free]
set_input_delay {*}$outside -max 1900 $south
set_input_delay {*}$outside -min 0 $south

# east: sync on the ungated clk_core branch
set outside [at_mean_arrival clk_core_free]
set_input_delay {*}$outside -max 400 [get_ports sync_in]
set_input_delay {*}$outside -min 0 [get_ports sync_in]

# south: scan data in functional mode, half a clk_core period
set_input_delay {*}$outside -max 470.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 470.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_out carries shift data alone and nothing reads it in functional mode, and the chain
# leaves through a lockup latch that opens on the falling edge, so the functional path to
# the pin is cut here and timed in scan_shift only
set_false_path -to [get_ports scan_out*]

# east: combined samples to the DAC transport block
set dac [get_ports {dac_data* dac_valid}]
set outside [at_mean_arrival clk_core_comb]
set_output_delay {*}$outside -max 380 $dac
set_output_delay {*}$outside -min 0 $dac
