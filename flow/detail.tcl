source $::env(FLOW_DIR)/common.tcl

load_stage
set block [ord::get_db_block]
place_reset_cones

# buffer trees and sizing on placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
rejoin_scan_inputs

# legal placement
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# slow corner setup, with the constraints' on-chip variation and uncertainty, clocks still ideal
estimate_parasitics -placement
set report [open $build/detail_timing.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count $reported_paths -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $report "clock $name: no paths"
    continue
  }
  puts $report [format "clock %s: period %.1f ps, worst setup slack %.1f ps" \
    $name [get_property $clock period] [get_property [lindex $paths 0] slack]]
  foreach path $paths {
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts $report [format "  %8.1f ps  depth %2d  %s -> %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 > $build/detail_paths.rpt
report_design_area

save_stage
