source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set views $build/views
file mkdir $views

# the views take the clock port's arrival as it is, without the driving cell that the constraints give it
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set constraints $views/prstx_lane_views.sdc
set sink [open $constraints w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sink $line
  }
}
close $sink

# the routed lane with its tree and extracted wires, or a placed lane for early runs
if {$::env(PREVIOUS_STAGE) eq "final"} {
  set ::clock_tree_built 1
  load_stage $corner $constraints
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${level}_$corner.spef
  read_spef $views/${level}_$corner.spef
} else {
  load_stage $corner $constraints
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
