source $::env(FLOW_DIR)/common.tcl

load_platform
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)

# area of the synthesized netlist and of the scan swap to come
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    if {[lsearch -exact $lane_masters [$master getName]] >= 0} {
      set lane_area [expr {$lane_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_flops [$master getName]] && ![is_synchronizer_stage [$inst getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
puts [format "outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, lanes %.1f um2" \
  $cell_area $scan_growth $macro_area $lane_area]

# outline
if {$lane_count == 0} {
  # 2:1 die whose core holds the cells at the starting utilization
  set core_target [expr {$placed_area / $core_utilization}]
  set margin $core_margin
  set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
  set die_height [expr {$die_height_step * round(($core_height + 2.0 * $margin) / $die_height_step)}]
  set die_width [expr {$die_width_step * round($die_aspect * $die_height / $die_width_step)}]
} else {
  # lanes fill the core height; the rest of the core takes the top's cells and SRAMs
  set lane_master [[ord::get_db] findMaster [lindex $lane_masters 0]]
  set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
  set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
  set core_height [expr {($lane_count - 1) * [lane_pitch $lane_height] + $lane_height}]
  set core_width [expr {($placed_area / $core_utilization + $lane_count * $lane_width * $lane_height) / $core_height}]
  set margin $core_margin
  set die_height [expr {$core_height + 2.0 * $margin}]
  set die_width [expr {$die_width_step * ceil(($core_width + 2.0 * $margin) / $die_width_step)}]
}
# a released outline is kept where the settings give its width or height, so that a change of the netlist's area
# leaves the integrator's outline as it was
if {[info exists outline_width]} {
  set die_width $outline_width
}
if {[info exists outline_height]} {
  set die_height $outline_height
}
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

save_stage
