source $::env(FLOW_DIR)/common.tcl

define_corners {*}[dict keys $timing_corners]
read_db $build/$::env(PREVIOUS_STAGE).odb
repair_settings
dict for {corner library_corner} $timing_corners {
  foreach lib [corner_libraries $library_corner] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
read_shift_mode
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells $clock_gate_pattern]

# routing capacity kept back on the lower layers for pin access
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the router leaves a congestion report only where gcell edges overflow, and that stops the stage
set congestion $build/global_congestion.rpt
proc stop_on_overflow {} {
  global congestion
  if {![file exists $congestion]} {
    return
  }
  set count [regexp -all {violation type} [exec cat $congestion]]
  if {$count > 0} {
    error "global: $count gcell edges overflow, see $congestion"
  }
}

file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
stop_on_overflow

# antennas, then timing on the routed estimates
set antenna_count [check_antennas -report_file $build/global_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin $antenna_margin -jumper_only
  check_antennas -report_file $build/global_antenna.rpt
}
estimate_parasitics -global_routing
report_tns -max
report_tns -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
rejoin_scan_inputs
hold_repair
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
stop_on_overflow
check_placement -verbose
global_connect

# judged here, ahead of detailed routing
estimate_parasitics -global_routing
set report [open $build/global_timing.rpt w]
foreach corner [timing_scenes] {
  foreach delay {max min} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report "corner $corner $delay worst slack $slack"
  }
}
close $report
puts [exec cat $build/global_timing.rpt]
report_checks -path_delay max -group_path_count 5 > $build/global_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build/global_paths.rpt
report_design_area

save_stage
