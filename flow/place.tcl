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

# each carrier's input word register goes to the row gap under its SRAM pair, as the floorplan plans; placed in the
# channel beside the SRAMs' pins, it gave the 50 ps hold of the SRAM view too little wire, and strings of hold
# buffers made that up
set gap_fences {}
if {[info exists gap_registers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round([lindex $macro_halo 1] * $dbu)}]
  set depth [expr {round($gap_depth * $dbu)}]
  foreach {pattern west_sram east_sram} $gap_registers {
    set west [$block findInst $west_sram]
    set east [$block findInst $east_sram]
    if {$west eq "NULL" || $east eq "NULL"} {
      error "place: no SRAM $west_sram or $east_sram"
    }
    set top [expr {[[$west getBBox] yMin] - $halo}]
    set name gap_[llength $gap_fences]
    set gap_region [odb::dbRegion_create $block $name]
    odb::dbBox_create $gap_region [[$west getBBox] xMin] [expr {$top - $depth}] [[$east getBBox] xMax] $top
    set gap_group [odb::dbGroup_create $gap_region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        $gap_group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "place: no register matches $pattern"
    }
    puts "place: $members cells held in the row gap under $west_sram"
    lappend gap_fences $gap_group $gap_region
  }
}

global_placement -timing_driven -routability_driven -density $place_density

if {$fence ne ""} {
  odb::dbGroup_destroy $fence
  odb::dbRegion_destroy $region
}
foreach {gap_group gap_region} $gap_fences {
  odb::dbGroup_destroy $gap_group
  odb::dbRegion_destroy $gap_region
}

save_stage
