source $::env(FLOW_DIR)/common.tcl

load_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}

# lanes in a column on the east side, u_lane0 on the south edge, filling the core height
set lane_master [[ord::get_db] findMaster [lindex $lane_masters 0]]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_x [expr {$site_width * floor(($core_x1 - $east_strip - $lane_width) / $site_width)}]
set lane_channel [expr {[lane_pitch $lane_height] - $lane_height}]
set index 0
foreach name $lane_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros: no lane $name"
  }
  set lane_y [expr {$core_y0 + $index * ($lane_height + $lane_channel)}]
  place_fixed $inst $lane_x $lane_y R0

  # the channel above a lane stays empty, because nothing of the top crosses between lanes
  if {$index < [llength $lane_order] - 1} {
    create_blockage -region [list $lane_x [expr {$lane_y + $lane_height}] \
      [expr {$lane_x + $lane_width}] [expr {$lane_y + $lane_height + $lane_channel}]]
  }
  incr index
}

# SRAMs by name into two west columns facing each other across the channel
set sram_width 0.0
set sram_height 0.0
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $lane_masters [$master getName]] >= 0} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set slot ""
  foreach {pattern candidate} $sram_slots {
    if {[regexp "^$pattern" $name]} {
      set slot $candidate
      break
    }
  }
  if {$slot eq ""} {
    error "macros: $name has no slot"
  }
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
  dict set rows [lindex $slot 1] [lindex $slot 0] $inst
}
set row_count [dict size $rows]

# row 0 holds the capture pair at the south edge; each buffer row sits as near its lane's middle as the gaps allow
set gap [expr {min($sram_row_gap, ($core_y1 - $core_y0 - $row_count * $sram_height) / ($row_count - 1))}]
if {$gap < 2 * [lindex $macro_halo 1] + 4 * $row_height} {
  error [format "macros: %d SRAM rows leave %.2f um between them" $row_count $gap]
}
set row_y [dict create 0 $core_y0]
for {set row 1} {$row < $row_count} {incr row} {
  set lane_middle [expr {$core_y0 + ($row - 1) * ($lane_height + $lane_channel) + $lane_height / 2.0}]
  set lowest [expr {[dict get $row_y [expr {$row - 1}]] + $sram_height + $gap}]
  dict set row_y $row [expr {max($lowest, $lane_middle - $sram_height / 2.0)}]
}
dict set row_y [expr {$row_count - 1}] [expr {min([dict get $row_y [expr {$row_count - 1}]], $core_y1 - $sram_height)}]
for {set row [expr {$row_count - 2}]} {$row > 0} {incr row -1} {
  set highest [expr {[dict get $row_y [expr {$row + 1}]] - $sram_height - $gap}]
  dict set row_y $row [expr {min([dict get $row_y $row], $highest)}]
}

set column_x [dict create west $core_x0 \
  east [expr {$site_width * ceil(($core_x0 + $sram_width + $sram_channel) / $site_width)}]]
dict for {row columns} $rows {
  set y [expr {$row_height * round([dict get $row_y $row] / $row_height)}]
  dict for {column inst} $columns {
    place_fixed $inst [dict get $column_x $column] $y [dict get $sram_column_orientation $column]
  }
}

foreach fault [macro_faults] {
  error "macros: $fault"
}

save_stage
