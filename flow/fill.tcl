source $::env(FLOW_DIR)/common.tcl

read_db $build/$::env(PREVIOUS_STAGE).odb

# decaps and fillers go in after routing, so that the hold buffers of the eco stage still find free sites; the
# decaps' first-metal shapes sit inside the cell, clear of the routes, which start on the second metal
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
