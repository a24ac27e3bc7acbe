source $::env(FLOW_DIR)/common.tcl

define_corners {*}[dict keys $timing_corners]
read_db $build/$::env(PREVIOUS_STAGE).odb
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells $clock_gate_pattern]

# detailed routing only from a global route that met timing within the floor
estimate_parasitics -global_routing
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < $route_slack_floor} {
    error "route: $delay slack [get_property [lindex $paths 0] slack] ps at global route is below $route_slack_floor ps"
  }
}

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1
check_antennas -report_file $build/route_antenna.rpt

save_stage

# timing on extracted wires, after the database is written, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
set report [open $build/route_timing.rpt w]
foreach corner [timing_scenes] {
  foreach delay {max min} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report "corner $corner $delay worst slack $slack"
  }
}
close $report
puts [exec cat $build/route_timing.rpt]
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build/route_paths.rpt
