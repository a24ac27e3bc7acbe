source $::env(FLOW_DIR)/common.tcl

set started [clock seconds]

define_corners {*}[dict keys $timing_corners]
read_db $::env(ECO_START)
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
set block [ord::get_db_block]
set db [ord::get_db]

# the released database is timed on the extraction that was written with it
foreach corner [timing_scenes] {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

proc timing_summary {} {
  set summary {}
  foreach corner [timing_scenes] {
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      dict set summary $corner $delay [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
  }
  dict set summary slew [sta::max_slew_violation_count]
  dict set summary capacitance [sta::max_capacitance_violation_count]
  return $summary
}

# slack of every pin that the change rewires, before and after
proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    foreach corner [timing_scenes] {
      foreach delay {max min} {
        set paths [find_timing_paths -scenes $corner -path_delay $delay -to [get_pins $pin] -group_path_count 1]
        dict set slacks $pin $corner $delay \
          [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      }
    }
  }
  return $slacks
}

set before [timing_summary]

# the cells, boundaries and rewired pins that the cone comparison wrote
source $::env(ECO_EDITS)
set endpoint_pins {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin position net
  lappend endpoint_pins "$name/$pin"
}
set slacks_before [pin_slacks $endpoint_pins]

# cells and net terminals as released, fill aside
remove_fillers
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

global_route -start_incremental

# new cells take the smallest drive of their function and flavour, because each drives one or two pins close by
proc smallest_master {master} {
  global db dont_use_cells
  regexp {^(.*?)x[0-9]*(p[0-9]+)?f?(_ASAP7_75t_[A-Z]+)$} $master -> function - flavour
  set best $master
  set best_area [[$db findMaster $master] getArea]
  foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x\[0-9\]*(p\[0-9\]+)?f?${flavour}\$" $name]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [$candidate getArea] < $best_area} {
        set best $name
        set best_area [$candidate getArea]
      }
    }
  }
  return $best
}

# the driver net of each boundary: a register's output as placed, or the port's net and its buffered copies
set boundary_nets {}
foreach boundary $eco_boundaries {
  lassign $boundary net kind name pin position master
  if {$kind eq "register"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name of the patched netlist is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $name has no net on $pin"
    }
    dict set boundary_nets $net [list [$iterm getNet]]
  } elseif {$kind eq "port"} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "eco: no port $name"
    }
    set tree [list [$port getNet]]
    for {set index 0} {$index < [llength $tree]} {incr index} {
      foreach iterm [[lindex $tree $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend tree [$output getNet]
            }
          }
        }
      }
    }
    dict set boundary_nets $net $tree
  } else {
    error "eco: boundary $net of kind $kind is not handled"
  }
}

# new cells and their own nets
set new_nets {}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master origin pins
  set master [smallest_master $master]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  puts "eco: $name $master in place of $origin"
  foreach {pin net} $pins {
    if {![dict exists $boundary_nets $net] && ![dict exists $new_nets $net]} {
      dict set new_nets $net [odb::dbNet_create $block $net]
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a boundary with several copies gives the one whose driver lies nearest to the pin
proc nearest_copy {nets x y} {
  set best [lindex $nets 0]
  set best_distance inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [inst_center [$iterm getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# each new cell starts at the mean of the pins that it connects to, taken over a few passes, because new cells
# connect to each other too
set known {}
foreach boundary $eco_boundaries {
  lassign $boundary net kind name
  if {$kind eq "register"} {
    dict set known $net [inst_center [$block findInst $name]]
  }
}
set endpoint_loads {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin position net
  dict lappend endpoint_loads $net [inst_center [$block findInst $name]]
}
set places {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach cell $eco_cells inst $new_cells {
    lassign $cell name master origin pins
    set points {}
    foreach {pin net} $pins {
      if {[dict exists $known $net]} {
        lappend points [dict get $known $net]
      }
      if {[dict exists $endpoint_loads $net]} {
        lappend points {*}[dict get $endpoint_loads $net]
      }
      foreach other $eco_cells {
        if {[lindex $other 0] ne $name && [dict exists $places [lindex $other 0]]} {
          foreach {other_pin other_net} [lindex $other 3] {
            if {$other_net eq $net} {
              lappend points [dict get $places [lindex $other 0]]
            }
          }
        }
      }
    }
    if {[llength $points] == 0} {
      error "eco: $name connects to nothing placed"
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# connections of the new cells
proc boundary_net {net inst} {
  global boundary_nets new_nets
  if {[dict exists $new_nets $net]} {
    return [dict get $new_nets $net]
  }
  lassign [inst_center $inst] x y
  return [nearest_copy [dict get $boundary_nets $net] $x $y]
}
foreach cell $eco_cells inst $new_cells {
  lassign $cell name master origin pins
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [boundary_net $net $inst]
  }
}

# the rewired pins leave their old nets; a net left with no load loses its driver, and so on back
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin position net
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [boundary_net $net $inst]
  puts "eco: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [[$iterm getNet] getName]"
  if {$old ne "NULL"} {
    lappend released $old
  }
}
set swept {}
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    continue
  }
  if {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend released [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  puts "eco: [$driver getName] drives nothing now and is removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# only the new cells are placed; every released cell is held where it stands
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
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

set changes {added {} resized {} removed {} moved {}}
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
    }
  }
}
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    dict lappend changes removed $name
  }
}

# wires of every net whose pins changed are routed again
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
puts "eco: [dict size $touched_nets] nets changed, $wired of them had wires"
global_route -end_incremental

# a pin without an access point can stop the router on nets that the change did not touch, so the wires of the
# nets that it names go too and the route is run again
set drc_report $build/$::env(STAGE)_drc.rpt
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
      set net [expr {$word eq "" ? "NULL" : [$block findNet $word]}]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend stuck $net
      }
    }
    if {[llength $stuck] == 0} {
      error "eco: detailed routing stopped and named no net: $message"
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
set antenna_count [check_antennas -report_file $build/$::env(STAGE)_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin $antenna_margin -jumper_only
  route_detail
  set antenna_count [check_antennas -report_file $build/$::env(STAGE)_antenna.rpt]
}

set faults {}
set drc_count 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set drc_count [regexp -all {violation type} [exec cat $drc_report]]
  if {$drc_count == 0} {
    lappend faults "the router's report $drc_report cannot be read"
  }
}
if {$drc_count > 0} {
  lappend faults "the router leaves $drc_count drc faults"
}
if {$antenna_count > 0} {
  lappend faults "$antenna_count nets break the antenna rules"
}

# the router may move wires of neighbours too; every net whose wire changed is counted
save_stage

set after ""
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  lappend faults "extraction stopped: $message"
} else {
  write_spef $build/$::env(STAGE).spef
  foreach corner [timing_scenes] {
    read_spef -corner $corner $build/$::env(STAGE).spef
  }
  set after [timing_summary]
  set slacks_after [pin_slacks $endpoint_pins]
  report_check_types -max_slew -max_capacitance -violators
}

# a check fails if it ends below its target and below where it was
set eco_hold_target [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
if {$after ne ""} {
  foreach corner [timing_scenes] {
    foreach delay {max min} target [list $setup_margin $eco_hold_target] check {setup hold} {
      set worst_before [dict get $before $corner $delay]
      set worst_after [dict get $after $corner $delay]
      if {$worst_after ne "none" && $worst_after < $target && $worst_after < $worst_before} {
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

set report [open $build/$::env(STAGE).rpt w]
puts $report "$level functional eco: [expr {[llength $faults] ? "failed" : "done"}]"
puts $report ""
puts $report [format "%-10s %-6s %10s %10s" corner check before after]
foreach corner [timing_scenes] {
  foreach delay {max min} check {setup hold} {
    puts $report [format "%-10s %-6s %10.2f %10s" $corner $check [dict get $before $corner $delay] \
      [expr {$after eq "" ? "-" : [format %.2f [dict get $after $corner $delay]]}]]
  }
}
puts $report ""
puts $report "rewired pins, worst slack in ps before and after"
foreach pin $endpoint_pins {
  foreach corner [timing_scenes] {
    foreach delay {max min} check {setup hold} {
      puts $report [format "  %-44s %-10s %-6s %8s %8s" $pin $corner $check [dict get $slacks_before $pin $corner $delay] \
        [expr {$after eq "" ? "-" : [dict get $slacks_after $pin $corner $delay]}]]
    }
  }
}
puts $report ""
foreach kind {added resized removed moved} {
  puts $report "cells $kind [llength [dict get $changes $kind]]"
  foreach name [dict get $changes $kind] {
    puts $report "  $name"
  }
}
puts $report "nets with new pins [dict size $touched_nets]"
puts $report "router drc $drc_count"
puts $report "antenna violations $antenna_count"
puts $report "wall time [expr {[clock seconds] - $started}] s"
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report
puts [exec cat $build/$::env(STAGE).rpt]

if {[llength $faults]} {
  foreach suffix {odb def} {
    file rename -force $build/$::env(STAGE).$suffix $build/$::env(STAGE)_failed.$suffix
  }
  error "eco: [join $faults {, }]"
}
