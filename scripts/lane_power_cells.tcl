source [file join [file dirname [info script]] power_session.tcl]
set out_dir $::env(OUT_DIR)

set cells [get_cells *]
set kinds {}
foreach inst $cells {
  dict set kinds [get_full_name $inst] [cell_kind $inst]
}

# every lane's cells in each window, one row a cell
set average [library_leakage $library_files]
set table [open $out_dir/lane_instances.tsv w]
puts $table [join {scope window instance master kind internal_w switching_w leakage_w total_w out_toggles out_duty
  clock_toggles enable_duty average_leakage_w} \t]
foreach scope $::env(SCOPES) {
  foreach window {full idle} {
    read_saif -scope TOP/prstx_tb/dut/$scope $folder/$window.saif
    set seconds [saif_duration $folder/$window.saif]
    set power [sta::design_power [sta::cmd_scene]]
    puts [format "%s %s: standard cells %.4f mW, leakage %.4f mW" $scope $window [expr {1e3 * [lindex $power 3]}] \
      [expr {1e3 * [lindex $power 2]}]]
    foreach inst $cells {
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      puts $table [join [concat [list $scope $window $name $master [dict get $kinds $name]] \
        [cell_measures $inst $seconds] [dict get $average $master]] \t]
    }
  }
}
close $table
