source $::env(FLOW_DIR)/common.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
source [file join [file dirname [info script]] session_common.tcl]
require_inputs {LANE_NETLIST LANE_SPEF FLAT_SDC}

# the lane's final netlist with its parasitics and its own constraints
load_platform $corner
quiet_read "lane netlist" {read_verilog $::env(LANE_NETLIST)}
quiet_read "link" {link_design prstx_lane}
quiet_read "lane parasitics" {read_spef $::env(LANE_SPEF)}
set ::clock_tree_built 1
quiet_read "constraints $::env(FLAT_SDC)" {read_sdc $::env(FLAT_SDC)}
