source $::env(FLOW_DIR)/common.tcl

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build/detail.def"}]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUF|INV)} [$master getName]] && ![$master isBlock]}]
}

# outline and utilization by the plan's definition
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set lane_area 0.0
set own_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[lsearch -exact $lane_masters [$master getName]] >= 0} {
    set lane_area [expr {$lane_area + $area}]
  } else {
    set own_area [expr {$own_area + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$own_area / ($core_area - $lane_area)}]
puts [format "utilization %.1f%% (%.1f um2 over %.1f um2), target %.1f%%" \
  [expr {100 * $utilization}] $own_area [expr {$core_area - $lane_area}] [expr {100 * $core_utilization}]]
if {$utilization < $core_utilization - 0.01 || $utilization > $core_utilization + $utilization_growth} {
  fault [format "utilization %.1f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * ($core_utilization - 0.01)}] [expr {100 * ($core_utilization + $utilization_growth)}]]
}
if {$lane_count == 0} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - $die_aspect) > 0.02 * $die_aspect} {
    fault [format "outline is %.3f:1, not %.1f:1" $aspect $die_aspect]
  }
}

# macros: orientation, fixed, inside the core, apart
foreach text [macro_faults] {
  fault "macro $text"
}

# keep-outs: no standard cell within a macro's halo
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round([lindex $macro_halo 0] * $dbu)}]
  set y0 [expr {[$box yMin] - round([lindex $macro_halo 1] * $dbu)}]
  set x1 [expr {[$box xMax] + round([lindex $macro_halo 0] * $dbu)}]
  set y1 [expr {[$box yMax] + round([lindex $macro_halo 1] * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      fault "keep-out: [$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# channels between lanes
if {$lane_count > 0} {
  set lanes {}
  foreach name $scan_lane_order {
    lappend lanes [$block findInst $name]
  }
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set below [[lindex $lanes [expr {$index - 1}]] getBBox]
    set above [[lindex $lanes $index] getBBox]
    set channel [microns [expr {[$above yMin] - [$below yMax]}]]
    if {$channel < $lane_channel_min - 0.01 || $channel > 12.0} {
      fault [format "channel below %s is %.2f um" [[lindex $lanes $index] getName] $channel]
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] eq "NONE"
          || [is_buffer $inst]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < [$below xMax] && [$below xMin] < [$cell xMax] && [$cell yMin] < [$above yMin] && [$below yMax] < [$cell yMax]} {
        fault "keep-out: [$inst getName] lies in the channel below [[lindex $lanes $index] getName]"
      }
    }
  }
}

# pins on their planned sides, in bus order
foreach {side groups} $pin_groups {
  foreach group $groups {
    set previous -1
    foreach name [lrange $group 2 end] {
      set bits {}
      foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name || ([string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> index])} {
          lappend bits [list [expr {$port eq $name ? 0 : $index}] $bterm]
        }
      }
      if {[llength $bits] == 0} {
        fault "pins: no port $name"
      }
      foreach entry [lsort -integer -index 0 $bits] {
        set bterm [lindex $entry 1]
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
          fault "pins: [$bterm getName] is not placed"
          continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        switch $side {
          west  { set on_side [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin] }
          east  { set on_side [expr {[$box xMax] == [$die xMax]}]; set position [$box yMin] }
          south { set on_side [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin] }
          north { set on_side [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin] }
        }
        if {!$on_side} {
          fault "pins: [$bterm getName] is not on the $side edge"
        }
        if {$layer ne [dict get $pin_layers $side]} {
          fault "pins: [$bterm getName] is on $layer, not [dict get $pin_layers $side]"
        }
        if {$position <= $previous} {
          fault "pins: [$bterm getName] is out of bus order on the $side edge"
        }
        set previous $position
      }
    }
  }
}

# routing layers
set top_number [string range $top_routing_layer 1 end]
lassign [split $signal_layers -] signal_bottom signal_top
lassign [split $clock_layers -] clock_bottom clock_top
if {$signal_top ne $top_routing_layer} {
  fault "layers: signal routing ends on $signal_top, not $top_routing_layer"
}
if {[string range $clock_top 1 end] > $top_number || [string range $clock_bottom 1 end] < [string range $signal_bottom 1 end]} {
  fault "layers: clock routing $clock_layers lies outside $signal_layers"
}
set supply_layer [dict get $power_grids core pins]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_layer} {
        fault "layers: supply pin [$bterm getName] is on $layer, not $supply_layer"
      } elseif {!$supply && [string range $layer 1 end] > $top_number} {
        fault "layers: pin [$bterm getName] lies above $top_routing_layer"
      }
    }
  }
}

# scan chains: from scan_in through scan flops, lockup latches and lanes to scan_out
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the next element of a chain behind a net, through buffers and inverters that repair may have put in, and through
# the gates that scan_en opens in front of each lane
proc next_on_chain {net chain} {
  global lockup_cells lane_masters
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq "scan_out\[$chain\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      } elseif {[string match $lockup_cells $master] && $pin eq "D"} {
        return [list lockup $inst]
      } elseif {[lsearch -exact $lane_masters $master] >= 0 && $pin eq "scan_in\[$chain\]"} {
        return [list lane $inst]
      }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set through_gate [expr {[string match scan_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {[is_buffer $inst] || $through_gate} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            lappend nets [$candidate getNet]
          }
        }
      }
    }
  }
  return {}
}

set on_chain {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set lanes {}
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    lassign [next_on_chain $net $chain] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $on_chain [$object getName]]} {
        fault "scan: chain $chain meets [$object getName] twice"
        break
      }
      dict set on_chain [$object getName] $chain
      incr flops
      set last $object
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "lockup"} {
      incr lockups
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "lane"} {
      # each lane ends its own segment with a lockup latch, so only the entry into the first is held here
      if {[llength $lanes] == 0 && $lockups == 0} {
        fault "scan: chain $chain enters [$object getName] without a lockup latch"
      }
      lappend lanes [$object getName]
      set net [[$object findITerm "scan_out\[$chain\]"] getNet]
    } else {
      break
    }
  }
  if {!$ended} {
    fault "scan: chain $chain does not reach scan_out\[$chain\]"
  }
  if {$lockups == 0} {
    fault "scan: chain $chain leaves the level without a lockup latch"
  }
  if {$lanes ne $scan_lane_order} {
    fault "scan: chain $chain runs through {$lanes}, not {$scan_lane_order}"
  }
  if {$last ne "" && [is_synchronizer_stage [$last getName]]} {
    fault "scan: chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "scan chain $chain: $flops flops, $lockups lockup latches, lanes {$lanes}"
}

# every flop but the synchronizer stages is on exactly one chain, and its enable comes from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [list $scan_enable]
set frontier [list $scan_enable]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          lappend enable_nets [$candidate getNet]
          lappend frontier [$candidate getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match $lockup_cells [$master getName]]} {
    continue
  }
  set name [$inst getName]
  # spare flops stay off the chains, so that a metal change can take one without breaking a chain
  if {[string match ${spare_prefix}* $name]} {
    if {[dict exists $on_chain $name]} {
      fault "scan: spare $name is on a chain"
    }
    continue
  }
  if {[is_synchronizer_stage $name]} {
    if {[dict exists $on_chain $name]} {
      fault "scan: synchronizer stage $name is on a chain"
    }
    continue
  }
  if {![dict exists $on_chain $name]} {
    fault "scan: $name ([$master getName]) is on no chain"
    continue
  }
  set enable [$inst findITerm SE]
  if {[lsearch -exact $enable_nets [$enable getNet]] < 0} {
    fault "scan: the enable of $name does not come from scan_en"
  }
}
puts "scan: [dict size $on_chain] flops on $scan_chain_count chains"

if {[llength $faults] > 0} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: pass"
