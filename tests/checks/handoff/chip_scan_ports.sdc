# units: ps and fF

# the chip's ports on the blocks carry the blocks' scan shift budgets, moved by the clock arrivals of the loaded views
regsub {^prstx_scan_shift_} [get_name [get_property [lindex [get_lib_cells */prstx] 0] library]] {} view_corner
lassign [dict get $::prstx_clock_arrival scan_shift $view_corner clk_core_free] early late

# shift mode, with pclk held low
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports pclk]

# loads
set_load 5 [all_outputs]

# APB, sync and resets of each block, 4 ns each way
set inputs [get_ports {b*_apb_paddr* b*_apb_psel b*_apb_penable b*_apb_pwrite b*_apb_pwdata* sync_in rst_n presetn}]
set_input_delay -clock clk_core -max [expr {4000 + $late}] $inputs
set_input_delay -clock clk_core -min $early $inputs
set outputs [get_ports {b*_apb_prdata* b*_apb_pready b*_apb_pslverr b*_dac_data* b*_dac_valid}]
set_output_delay -clock clk_core -max [expr {4000 - $early}] $outputs
set_output_delay -clock clk_core -min [expr {-$late}] $outputs

# the joined chains: scan_in of the first block and scan_out of the last, 4 ns each way
set_input_delay -clock clk_core -max [expr {4000 + $late}] [get_ports scan_in*]
set_input_delay -clock clk_core -min $early [get_ports scan_in*]
set_output_delay -clock clk_core -max [expr {4000 - $early}] [get_ports scan_out*]
set_output_delay -clock clk_core -min [expr {-$late}] [get_ports scan_out*]
