source $::env(FLOW_DIR)/common.tcl

set started [clock seconds]

define_corners {*}[dict keys $timing_corners]
read_db $build/$::env(PREVIOUS_STAGE).odb
dict for {corner library_corner} $timing_corners {
  foreach lib [corner_libraries $library_corner] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
read_shift_mode
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells $clock_gate_pattern]

# the routed database is timed on the extraction that the stage before wrote with it, because extracting here would
# drop the router's patches from the database that is saved
set spef $build/$::env(PREVIOUS_STAGE).spef
if {![file exists $spef]} {
  error "eco: $spef is missing, so the routed database cannot be timed"
}
foreach corner [timing_scenes] {
  read_spef -corner $corner $spef
}

# worst slack and failing endpoints of each corner and check, and the electrical limits
proc timing_summary {} {
  global timing_corners
  set summary {}
  foreach corner [timing_scenes] {
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      set failing {}
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0 -group_path_count 100000] {
        if {[get_property $path slack] < 0} {
          lappend failing [get_full_name [get_property $path endpoint]]
        }
      }
      dict set summary $corner $delay [list $worst [lsort -unique $failing]]
    }
  }
  dict set summary slew [sta::max_slew_violation_count]
  dict set summary capacitance [sta::max_capacitance_violation_count]
  return $summary
}

# routed wires need no allowance for what routing adds, so the settings may give the routed repair a hold target
# of its own
set eco_hold_target [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]

set before [timing_summary]
report_check_types -max_slew -max_capacitance -violators

# the report holds the slacks before and after, the changed cells and the router's faults
proc write_report {outcome after} {
  global build level timing_corners setup_margin eco_hold_target before started faults changes
  global rerouted_count drc_count antenna_count
  set report [open $build/eco.rpt w]
  puts $report "$level eco: $outcome"
  puts $report ""
  puts $report [format "%-6s %-6s %8s %8s %8s %8s %8s" "" "" worst worst target failing failing]
  puts $report [format "%-6s %-6s %8s %8s %8s %8s %8s" corner check before after (ps) before after]
  foreach corner [timing_scenes] {
    foreach delay {max min} check {setup hold} target [list $setup_margin $eco_hold_target] {
      lassign [dict get $before $corner $delay] worst_before failing_before
      lassign [expr {$after eq "" ? {- {}} : [dict get $after $corner $delay]}] worst_after failing_after
      if {$worst_after ne "-"} {
        set worst_after [format %.2f $worst_after]
        set failing_after [llength $failing_after]
      } else {
        set failing_after -
      }
      puts $report [format "%-6s %-6s %8.2f %8s %8.2f %8d %8s" $corner $check $worst_before $worst_after $target \
        [llength $failing_before] $failing_after]
    }
  }
  puts $report ""
  puts $report [format "%-12s %8s %8s" limit before after]
  foreach limit {slew capacitance} {
    puts $report [format "%-12s %8d %8s" $limit [dict get $before $limit] \
      [expr {$after eq "" ? "-" : [dict get $after $limit]}]]
  }
  puts $report ""
  set changed_count 0
  foreach kind {added resized removed moved} {
    incr changed_count [llength [dict get $changes $kind]]
  }
  puts $report "changed cells $changed_count (added [llength [dict get $changes added]],\
    resized [llength [dict get $changes resized]], removed [llength [dict get $changes removed]],\
    moved [llength [dict get $changes moved]])"
  puts $report "nets routed again $rerouted_count"
  puts $report "router drc $drc_count"
  puts $report "antenna violations $antenna_count"
  puts $report "wall time [expr {[clock seconds] - $started}] s"
  foreach fault $faults {
    puts $report "fault: $fault"
  }
  foreach {title summary} [list "failing endpoints before the eco" $before "failing endpoints after the eco" $after] {
    if {$summary eq ""} {
      continue
    }
    set lines {}
    foreach corner [timing_scenes] {
      foreach delay {max min} check {setup hold} {
        foreach endpoint [lindex [dict get $summary $corner $delay] 1] {
          lappend lines "  $corner $check $endpoint"
        }
      }
    }
    if {[llength $lines]} {
      puts $report ""
      puts $report $title
      puts $report [join $lines \n]
    }
  }
  if {$changed_count} {
    puts $report ""
    puts $report "changed cells"
    foreach kind {added resized removed moved} {
      foreach name [dict get $changes $kind] {
        puts $report "  $kind $name"
      }
    }
  }
  close $report
  puts [exec cat $build/eco.rpt]
}

set violation_count [expr {[dict get $before slew] + [dict get $before capacitance]}]
foreach corner [timing_scenes] {
  foreach delay {max min} {
    incr violation_count [llength [lindex [dict get $before $corner $delay] 1]]
  }
}
set faults {}
set changes {added {} resized {} removed {} moved {}}
set rerouted_count 0
set drc_count "not run"
set antenna_count "not run"

# endpoints that the settings name get a delay buffer whatever this timing says of them
set named_pins [expr {[info exists eco_hold_pins] ? $eco_hold_pins : {}}]

# nothing to repair
if {$violation_count == 0 && [llength $named_pins] == 0} {
  save_stage
  file copy -force $spef $build/$::env(STAGE).spef
  write_report "nothing to repair, the database is saved unchanged" $before
  return
}

# cells and net terminals as routed
remove_fillers
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_terminals {} {
  set terminals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

set terminals_before [net_terminals]

# repair on the routed wires, new nets on their global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
rejoin_scan_inputs

foreach pin $named_pins {
  puts "eco: delay buffer on $pin, named by the settings"
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_delay_cell -buffer_name eco_hold -net_name eco_hold
}

# the repair's hold pass pads paths that already meet the target (408 buffers for one failing endpoint at the top),
# so each endpoint under the target gets a delay buffer in each round until it passes
for {set round 1} {$round <= $eco_delay_rounds} {incr round} {
  set endpoints {}
  foreach corner [timing_scenes] {
    foreach path [find_timing_paths -scenes $corner -path_delay min -slack_max $eco_hold_target -group_path_count 100000] {
      set endpoint [get_property $path endpoint]
      if {[get_property $path slack] < $eco_hold_target && [get_property $endpoint is_port] == 0} {
        dict set endpoints [get_full_name $endpoint] 1
      }
    }
  }
  if {[dict size $endpoints] == 0} {
    break
  }
  puts "eco: delay buffers on [dict size $endpoints] hold endpoints, round $round"
  foreach pin [dict keys $endpoints] {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_delay_cell -buffer_name eco_hold -net_name eco_hold
  }
}

# only new, resized and moved cells are placed again
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# changed cells
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict lappend changes added $name
  } else {
    lassign [dict get $cells_before $name] master location orientation
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $name
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orientation} {
      dict lappend changes moved $name
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    dict lappend changes removed $name
  }
}

# wires of every net whose pins changed or moved are routed again
dict for {name pins} [net_terminals] {
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
set wired 0
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
set rerouted_count [dict size $touched_nets]
puts "eco: $rerouted_count nets changed, $wired of them still had wires"
global_route -end_incremental

# a pin without an access point can stop the router on nets that the eco did not touch, so the wires of the nets
# that it names, or of every net where it names none, go too and the route is run again
set drc_report $build/eco_drc.rpt
file delete -force $drc_report
proc route_detail {} {
  global block drc_report top_routing_layer eco_route_attempts
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
        -verbose 1} message]} {
      return
    }
    if {$attempt >= $eco_route_attempts} {
      error "eco: detailed routing stopped: $message"
    }
    set stuck {}
    foreach word [split $message " \t\n:,'\"()"] {
      if {$word eq ""} {
        continue
      }
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend stuck $net
      }
    }
    if {[llength $stuck] == 0} {
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend stuck $net
        }
      }
    }
    puts "eco: [llength $stuck] nets lose their wires after the router stopped"
    foreach net $stuck {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

route_detail
set antenna_count [check_antennas -report_file $build/eco_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin $antenna_margin -jumper_only
  route_detail
  set antenna_count [check_antennas -report_file $build/eco_antenna.rpt]
}

# the router's report lists each fault it leaves under a violation type line
set drc_count 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set drc_count [regexp -all {violation type} [exec cat $drc_report]]
  if {$drc_count == 0} {
    set drc_count unreadable
  }
}

if {$drc_count eq "unreadable"} {
  lappend faults "the router's report $drc_report cannot be read"
} elseif {$drc_count > 0} {
  lappend faults "the router leaves $drc_count drc faults"
}
if {$antenna_count > 0} {
  lappend faults "$antenna_count nets break the antenna rules"
}

save_stage

# timing on the new extraction, which shorts left by the router can stop
set after ""
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  lappend faults "extraction stopped: $message"
} else {
  write_spef $build/$::env(STAGE).spef
  foreach corner [timing_scenes] {
    read_spef -corner $corner $build/$::env(STAGE).spef
  }
  set after [timing_summary]
  report_check_types -max_slew -max_capacitance -violators
}

# a check is worse if it ends below both its slack before and its target, and a limit if more pins break it
if {$after ne ""} {
  foreach corner [timing_scenes] {
    foreach delay {max min} check {setup hold} target [list $setup_margin $eco_hold_target] {
      set worst_before [lindex [dict get $before $corner $delay] 0]
      set worst_after [lindex [dict get $after $corner $delay] 0]
      if {$worst_after < $worst_before && $worst_after < $target} {
        lappend faults "$corner $check slack fell from [format %.2f $worst_before] to [format %.2f $worst_after] ps"
      }
    }
  }
  foreach limit {slew capacitance} {
    if {[dict get $after $limit] > [dict get $before $limit]} {
      lappend faults "[dict get $after $limit] pins break the $limit limit, [dict get $before $limit] before"
    }
  }
}

if {[llength $faults] == 0} {
  write_report "repaired" $after
  return
}

# a failed eco keeps its database under another name, so that the next stage cannot take it
write_report "failed" $after
foreach suffix {odb def} {
  file rename -force $build/$::env(STAGE).$suffix $build/$::env(STAGE)_failed.$suffix
}
error "eco: [join $faults {, }]"
