source $::env(FLOW_DIR)/common.tcl

load_stage

# the top's east strip takes only the logic at its own pins, so that the lane channels carry only the nets that must
# cross; the fence guides global placement alone, and cells added later go where their nets want them
set fence ""
if {[llength $east_modules]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lane_x [$core xMin]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $lane_masters [[$inst getMaster] getName]] >= 0} {
      set lane_x [expr {max($lane_x, [[$inst getBBox] xMax])}]
    }
  }
  set strip_x [expr {$lane_x + round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block east_logic]
  odb::dbBox_create $region $strip_x [$core yMin] [$core xMax] [$core yMax]
  set fence [odb::dbGroup_create $region east_logic]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach module $east_modules {
      if {[string match "$module.*" $name]} {
        $fence addInst $inst
        incr members
        break
      }
    }
  }
  puts "place: $members cells held in the east strip"
}

global_placement -timing_driven -routability_driven -density $place_density

if {$fence ne ""} {
  odb::dbGroup_destroy $fence
  odb::dbRegion_destroy $region
}

save_stage
