source $::env(FLOW_DIR)/common.tcl

load_stage

global_placement -timing_driven -routability_driven -density $place_density

save_stage
