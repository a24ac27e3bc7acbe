source $::env(FLOW_DIR)/common.tcl

read_db $build/$::env(PREVIOUS_STAGE).odb

# fillers carry only the rails, so they go in after routing without new spacing faults
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
