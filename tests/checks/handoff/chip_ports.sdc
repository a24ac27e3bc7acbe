# units: ps and fF

# the chip's ports on the blocks carry the blocks' own budgets, moved by the clock arrivals of the loaded views
regsub {^prstx_} [get_name [get_property [lindex [get_lib_cells */prstx] 0] library]] {} view_corner
proc block_arrival {clock} {
  return [dict get $::prstx_clock_arrival func $::view_corner $clock]
}

# functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# loads
set_load 5 [all_outputs]

# APB of each block
lassign [block_arrival pclk] early late
set_input_delay -clock pclk -max [expr {3500 + $late}] [get_ports {b*_apb_paddr* b*_apb_psel b*_apb_penable b*_apb_pwrite b*_apb_pwdata*}]
set_input_delay -clock pclk -min $early [get_ports {b*_apb_paddr* b*_apb_psel b*_apb_penable b*_apb_pwrite b*_apb_pwdata*}]
set_output_delay -clock pclk -max [expr {3500 - $early}] [get_ports {b*_apb_prdata* b*_apb_pready b*_apb_pslverr}]
set_output_delay -clock pclk -min [expr {-$late}] [get_ports {b*_apb_prdata* b*_apb_pready b*_apb_pslverr}]

# sync to every block and the neighbour from one port
lassign [block_arrival clk_core_free] early late
set_input_delay -clock clk_core -max [expr {400 + $late}] [get_ports sync_in]
set_input_delay -clock clk_core -min $early [get_ports sync_in]

# scan data in functional mode
set_input_delay -clock clk_core -max [expr {470.5 + $late}] [get_ports b*_scan_in*]
set_input_delay -clock clk_core -min $early [get_ports b*_scan_in*]
set_output_delay -clock clk_core -max [expr {470.5 - $early}] [get_ports b*_scan_out*]
set_output_delay -clock clk_core -min [expr {-$late}] [get_ports b*_scan_out*]
set_false_path -to [get_ports b*_scan_out*]

# combined samples of each block to its DAC transport block
lassign [block_arrival clk_core_comb] early late
set_output_delay -clock clk_core -max [expr {380 - $early}] [get_ports {b*_dac_data* b*_dac_valid}]
set_output_delay -clock clk_core -min [expr {-$late}] [get_ports {b*_dac_data* b*_dac_valid}]

# resets, asserted asynchronously and bounded to one period of their clock
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
