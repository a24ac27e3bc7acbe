source $::env(FLOW_DIR)/common.tcl

# slow corner for setup, fast corner for hold, in one session
define_corners {*}[dict keys $timing_corners]
read_db $build/$::env(PREVIOUS_STAGE).odb
dict for {corner library_corner} $timing_corners {
  foreach lib [corner_libraries $library_corner] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use_cells
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the free branch's gate has its enable tied high and is kept, so every root is the same cell
set gates [get_cells $clock_gate_pattern]
set_dont_touch $gates

# every port that switches meets a buffer of its own before any logic
buffer_ports -inputs -outputs
insert_buffer -net [get_name [get_nets -of_objects [get_ports clk_core]]] -buffer_cell $clock_root_buffer \
  -buffer_name clk_core_port_buffer -net_name clk_core_port
detailed_placement

# one tree a root cell of the clock unit, on its output net
set roots {}
foreach cell [get_cells $clock_root_pattern] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lappend roots [get_name [get_nets -of_objects $output]]
}

puts "clock tree: roots $roots"

# clock wires are estimated on the layer that carries them, not at the platform's default
set_wire_rc -clock -layer $clock_wire_layer

# limits on skew and slew, where the launcher gives the tree builder's own options for them
set limits {}
if {[llength [info procs clock_tree_limits]]} {
  set limits [clock_tree_limits $clock_max_skew $clock_max_slew]
}
clock_tree_synthesis -clk_nets $roots -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$limits

# at the top the port net reaches the root gates and the lanes' clock pins; its tree is built once the gates' trees
# stand, so that it balances them and the lanes' own insertion to one target
if {$clock_port_tree} {
  set port_buffer [get_cells clk_core_port_buffer*]
  set port_net [get_name [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]]
  puts "clock tree: port net $port_net"
  clock_tree_synthesis -clk_nets $port_net -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$limits
}
set_propagated_clock [all_clocks]

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
read_shift_mode
estimate_parasitics -placement

report_clock_latency -scenes slow > $build/cts_latency.rpt
report_clock_skew -setup -scenes slow >> $build/cts_latency.rpt
report_clock_skew -hold -scenes fast >> $build/cts_latency.rpt

# setup at the slow corner, hold at both with a margin for the routed wires
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner [timing_scenes] {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 1
  report_checks -scenes $corner -path_delay min -format end -group_path_count 1
}
report_tns -max
report_tns -min
report_wns -max
report_wns -min
report_checks -path_delay max -group_path_count 5 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build/cts_paths.rpt
report_design_area

save_stage
