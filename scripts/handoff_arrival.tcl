source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# the routed level at one corner, with the constraints and parasitics of the session that wrote the mode's view
set ::clock_tree_built 1
load_stage $corner $::env(VIEWS_SDC)
read_spef $::env(PARASITICS)

# clock arrival at the port registers
source $::env(FLOW_DIR)/clock_arrival.tcl
write_clock_arrivals $::env(ARRIVAL_FILE) $level $mode $corner
