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

# rows that cross a region are cut back to its sides
proc cut_rows_across {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {($x0 - $row_x) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation $direction $west $spacing
    }
    set east_x [expr {$row_x + $step * (($x1 - $row_x + $step - 1) / $step)}]
    set east [expr {($row_x1 - $east_x) / $step}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation $direction $east $spacing
    }
  }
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

  # the channel above a lane stays empty, because nothing of the top crosses between lanes, so its rows go too
  # and no tap is owed there
  if {$index < [llength $lane_order] - 1} {
    set channel_y0 [expr {$lane_y + $lane_height}]
    set channel_y1 [expr {$lane_y + $lane_height + $lane_channel}]
    create_blockage -region [list $lane_x $channel_y0 [expr {$lane_x + $lane_width}] $channel_y1]
    cut_rows_across $block [expr {round($lane_x * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
      [expr {round(($lane_x + $lane_width) * $dbu)}] [expr {round($channel_y1 * $dbu)}]

    # the channel's mouth meets the lanes' west pins, and its horizontal tracks overflowed where the top's logic
    # packed up to the edge, so cells there are thinned out, short of the fixed cells at the rows' ends
    lassign $lane_mouth depth span density
    set mouth_x1 [expr {$lane_x - [lindex $macro_halo 0] - 1.0}]
    create_blockage -region [list [expr {$mouth_x1 - $depth}] [expr {$channel_y0 - $span}] $mouth_x1 \
      [expr {$channel_y1 + $span}]] -max_density $density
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
  set y [expr {$sram_pitch_step * round([dict get $row_y $row] / $sram_pitch_step)}]
  dict for {column inst} $columns {
    place_fixed $inst [dict get $column_x $column] $y [dict get $sram_column_orientation $column]
  }
}

foreach fault [macro_faults] {
  error "macros: $fault"
}

save_stage
