source $::env(FLOW_DIR)/common.tcl

# slow corner for setup, fast corner for hold, in one session
define_corners {*}[dict keys $timing_corners]
read_db $build/$::env(PREVIOUS_STAGE).odb
repair_settings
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

# the reset ports' nets end on the synchronizers' asynchronous set and reset pins; their input buffers are sized up
# and held, because the router's noise analysis found a neighbour that could flip the weaker one
if {[info exists reset_port_buffers]} {
  foreach {port master} $reset_port_buffers {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
    if {[llength $loads] != 1} {
      error "clock tree: the input buffer of $port is not alone on its net"
    }
    set buffer [get_cells -of_objects $loads]
    replace_cell $buffer $master
    set_dont_touch $buffer
  }
}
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
# trees behind the clock gates that synthesis added come first, so that the branch trees above them see their depth
set inner {}
foreach cell [get_cells -quiet $clock_inner_pattern] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lappend inner [get_name [get_nets -of_objects $output]]
}
if {[llength $inner]} {
  puts "clock tree: [llength $inner] trees behind synthesis clock gates"
  clock_tree_synthesis -clk_nets $inner -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$limits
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
estimate_parasitics -placement

# the gates' trees come out at different depths, and the lanes add their own insertion behind their pins; each
# early branch gets buffers ahead of its gate or lane pin until every mean arrival is near the latest
if {[llength $clock_balance]} {
  proc pin_arrival {pin clock} {
    utl::redirectStringBegin
    report_arrival -scene slow $pin
    set text [utl::redirectStringEnd]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
      error "clock balance: no arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2}]
  }

  proc group_arrivals {} {
    global clock_balance
    set arrivals {}
    dict for {clock gate} [dict get $clock_balance gates] {
      dict set arrivals $gate/CLK [mean_clock_arrival $clock slow]
    }
    foreach lane [dict get $clock_balance lanes] {
      dict set arrivals $lane/clk_core [expr {[pin_arrival $lane/clk_core clk_core] + [dict get $clock_balance lane_insertion]}]
    }

    # the pclk branch takes clk_core through its mux in scan_shift alone, so its arrival there is that of the mux's
    # test input plus the branch's own depth behind the mux in the functional mode
    lassign [dict get $clock_balance mux] mux functional test
    set depth [expr {[mean_clock_arrival pclk slow] - [pin_arrival $mux/$functional pclk]}]
    dict set arrivals $mux/$test [expr {[pin_arrival $mux/$test clk_core] + $depth}]
    return $arrivals
  }
  set inserted 0
  for {set round 0} {$round < [dict get $clock_balance rounds]} {incr round} {
    set arrivals [group_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    lassign [lsort -real -stride 2 -index 1 $arrivals] pin earliest
    if {$latest - $earliest <= [dict get $clock_balance tolerance]} {
      break
    }
    # the gates are kept untouched, and are let go for the moment that a buffer goes in ahead of them
    set owner [get_cells -of_objects [get_pins $pin]]
    unset_dont_touch $owner
    insert_buffer -load_pins [get_pins $pin] -buffer_cell [dict get $clock_balance buffer] \
      -buffer_name clock_balance -net_name clock_balance
    if {[lsearch -exact [dict values [dict get $clock_balance gates]] [get_full_name $owner]] >= 0} {
      set_dont_touch $owner
    }
    incr inserted
    estimate_parasitics -placement
  }
  puts "clock balance: $inserted buffers, mean arrivals (ps) [group_arrivals]"
  detailed_placement
  read_constraints
}
read_shift_mode
estimate_parasitics -placement

report_clock_latency -scenes slow > $build/cts_latency.rpt
report_clock_skew -setup -scenes slow >> $build/cts_latency.rpt
report_clock_skew -hold -scenes fast >> $build/cts_latency.rpt

# setup at the slow corner, hold at both with a margin for the routed wires
repair_design
repair_timing -setup -setup_margin $setup_margin
rejoin_scan_inputs
hold_repair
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
