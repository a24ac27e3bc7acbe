set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/settings/$level.tcl

proc corner_libraries {corner} {
  global platform vt_flavors macro_libraries
  set libs {}
  foreach vt $vt_flavors {
    foreach group {AO OA SIMPLE} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib [dict get $macro_libraries $corner] {
    lappend libs $lib
  }
  return $libs
}

proc load_platform {{corner SS}} {
  global platform vt_flavors macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

proc load_stage {{corner SS} {constraints ""}} {
  global build platform signal_layers clock_layers
  global dont_use_cells
  read_db $build/$::env(PREVIOUS_STAGE).odb
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  set_dont_use $dont_use_cells
  read_constraints $constraints
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# messages of the constraints are kept for the checks of the stitch stage; the functional mode is named, because the
# first named mode takes the place of the default one, constraints and all
proc read_constraints {{file ""}} {
  global constraint_messages
  if {$file eq ""} {
    set file $::env(SDC_FILE)
  }
  utl::redirectStringBegin
  read_sdc -mode func $file
  set constraint_messages [utl::redirectStringEnd]
  puts -nonewline $constraint_messages
}

proc save_stage {} {
  global build
  write_db $build/$::env(STAGE).odb
  write_def $build/$::env(STAGE).def
}

proc synchronizer_instances {} {
  global synchronizer_modules
  set paths {}
  set map [open $::env(MODULE_MAP)]
  foreach line [split [read $map] \n] {
    if {[llength $line] == 2 && [lsearch -exact $synchronizer_modules [lindex $line 1]] >= 0} {
      lappend paths [lindex $line 0]
    }
  }
  close $map
  return $paths
}

proc is_synchronizer_stage {name} {
  if {![info exists ::synchronizer_paths]} {
    set ::synchronizer_paths [synchronizer_instances]
  }
  foreach path $::synchronizer_paths {
    if {[string match "$path.*" $name]} {
      return 1
    }
  }
  return 0
}

# macros lie inside the core, fixed, in an allowed orientation, apart from each other
proc macro_faults {} {
  global macro_orientations
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    set allowed [dict get $macro_orientations [[$inst getMaster] getName]]
    if {[$inst getOrient] ni $allowed} {
      lappend faults "$name has orientation [$inst getOrient], not one of $allowed"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# lanes stack at a pitch on the grid that both the rows and the lanes' pin tracks keep
proc lane_pitch {lane_height} {
  global lane_channel_min lane_pitch_step
  return [expr {$lane_pitch_step * ceil(($lane_height + $lane_channel_min) / $lane_pitch_step - 1e-9)}]
}

# the scan shift mode joins the timing once the tree is built, in scenes of its own at each corner, so that repair
# also mends its hold paths, which cross between branches that are separate clocks in the functional mode
proc read_shift_mode {} {
  global shift_constraints timing_corners
  if {$shift_constraints eq ""} {
    return
  }
  read_sdc -mode scan_shift $shift_constraints
  dict for {corner library_corner} $timing_corners {
    define_scene shift_$corner -mode scan_shift -liberty [corner_libraries $library_corner]
  }
}

proc timing_scenes {} {
  global shift_constraints timing_corners
  set scenes [dict keys $timing_corners]
  if {$shift_constraints ne ""} {
    foreach corner [dict keys $timing_corners] {
      lappend scenes shift_$corner
    }
  }
  return $scenes
}
