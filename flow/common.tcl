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

# repair mends the limits of Liberty and the constraints alone where the settings say so
proc repair_settings {} {
  global neighbour_noise_repair
  if {[info exists neighbour_noise_repair] && !$neighbour_noise_repair} {
    if {[llength [info procs neighbour_noise_repair_off]] == 0} {
      error "repair: the settings turn off neighbour noise repair, and no hook does it"
    }
    neighbour_noise_repair_off
  }
}

proc load_stage {{corner SS} {constraints ""}} {
  global build platform signal_layers clock_layers
  global dont_use_cells
  read_db $build/$::env(PREVIOUS_STAGE).odb
  repair_settings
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

# hold repair may take the kit's delay cells where the settings free them; they stay barred from every other repair,
# whose paths they would slow
proc hold_repair {} {
  global hold_margin hold_delay_cells
  set delay_cells {}
  if {[info exists hold_delay_cells]} {
    set delay_cells [get_lib_cells $hold_delay_cells]
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $delay_cells]} {
    set_dont_use $delay_cells
  }
}

# the chain checks follow a chain link through buffers, delay cells and inverters of the data classes only, so a
# scan input that repair put behind a clock-class cell (an inverter pair sized to a clock inverter) joins the net of
# its chain driver again; a cell of such a link that is left without loads goes, and an odd count of inverters,
# which repair never makes, stops the stage
proc scan_link_pins {} {
  global lockup_cells lane_masters
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend pins [$inst findITerm SI]
    } elseif {[info exists lockup_cells] && [string match $lockup_cells $master]} {
      lappend pins [$inst findITerm D]
    } elseif {[info exists lane_masters] && [lsearch -exact $lane_masters $master] >= 0} {
      foreach iterm [$inst getITerms] {
        if {[string match {scan_in*} [[$iterm getMTerm] getName]]} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

proc rejoin_scan_inputs {} {
  set block [ord::get_db_block]
  set rejoined 0
  set removed 0
  foreach pin [scan_link_pins] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set path {}
    set inverters 0
    set clock_class 0
    while {[llength [$net getBTerms]] == 0} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
        break
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        break
      }
      lappend path $inst
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inverters
      }
      if {[string match CK* $master]} {
        incr clock_class
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$clock_class == 0} {
      continue
    }
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {$inverters % 2} {
      error "scan links: $name lies behind an odd count of inverters"
    }
    $pin disconnect
    $pin connect $net
    incr rejoined
    puts "scan links: $name joins [$net getName] again, past [llength $path] cells"
    # cells of the link that drive nothing now go, nearest the pin first
    foreach inst $path {
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL"} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$output getBTerms]] > 0} {
        break
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "scan links: $rejoined scan inputs joined their chain drivers again, $removed cells removed"
  return $rejoined
}

# the cells between each reset port and the set and reset pins that it reaches (its input buffer, the gates ahead of
# the synchronizers and the synchronizer flops) go beside the port before legal placement, so that the nets ahead of
# those pins stay a few microns long; the router's noise analysis names a long one as a net that a switching
# neighbour could flip. The synchronized outputs leave as timed data.
proc reset_cone {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "reset cones: no net on port $port"
  }
  set cells {}
  set pins 0
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        error "reset cones: $port reaches block [$inst getName]"
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ni {RESETN SETN}} {
          error "reset cones: $port reaches [$inst getName]/[[$iterm getMTerm] getName], not a set or reset pin"
        }
        incr pins
      }
      if {[lsearch -exact $cells $inst] >= 0} {
        continue
      }
      lappend cells $inst
      if {![$master isSequential]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  if {$pins == 0} {
    error "reset cones: $port reaches no set or reset pin"
  }
  return $cells
}

proc place_reset_cones {} {
  global reset_cone_ports
  if {![info exists reset_cone_ports]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {round(3.0 * $dbu)}]
  foreach port $reset_cone_ports {
    set cells [reset_cone $port]
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
    set names {}
    foreach inst $cells {
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        error "reset cones: [$inst getName] is fixed"
      }
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      lappend names [$inst getName]
    }
    puts "reset cones: $port, [llength $cells] cells to ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]): $names"
  }
}
