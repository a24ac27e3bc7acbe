source $::env(FLOW_DIR)/common.tcl

load_stage
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the source ties scan outputs low, so their tie cells go
proc release_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[llength [$inst getITerms]] > 0 && [string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# scan flops of this level, with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
set flop_count [llength $flops]
puts "stitch: $flop_count scan flops in $scan_chain_count chains"

# chains in bands across the edge that holds the scan pins, each band two stripes run away from it and back
if {$scan_pin_edge eq "west"} {
  set across 2
  set along 1
} else {
  set across 1
  set along 2
}
proc band_order {band} {
  global along
  set middle [expr {[llength $band] / 2}]
  set outward [lsort -real -index $along [lrange $band 0 [expr {$middle - 1}]]]
  set homeward [lsort -real -decreasing -index $along [lrange $band $middle end]]
  set order {}
  foreach entry [concat $outward $homeward] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# root of a flop's clock branch, through the clock gates of synthesis
proc clock_root {inst} {
  global clock_inner_pattern
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      break
    }
    set name [string map {\\ {}} [$source getName]]
    if {$clock_inner_pattern eq "" || ![string match $clock_inner_pattern $name]} {
      return $name
    }
    set net [[$source findITerm CLK] getNet]
  }
  error "stitch: no clock root for [$inst getName]"
}

# with a branch order, the flops are sorted by branch first, so that a chain changes branch only where the sorted
# list does and no hold repair is spent on links between branches; each branch's part of a band runs out and back
set sorted {}
if {[info exists scan_branch_order] && [llength $scan_branch_order]} {
  set branches [dict create]
  foreach entry $flops {
    set root [clock_root [lindex $entry 0]]
    set rank [llength $scan_branch_order]
    foreach pattern $scan_branch_order {
      if {[string match $pattern $root]} {
        set rank [lsearch -exact $scan_branch_order $pattern]
        break
      }
    }
    if {$rank == [llength $scan_branch_order]} {
      error "stitch: clock root $root of [[lindex $entry 0] getName] is in no branch of the scan order"
    }
    dict lappend branches $rank [concat $entry $rank]
  }
  foreach rank [lsort -integer [dict keys $branches]] {
    puts "stitch: branch [lindex $scan_branch_order $rank] [llength [dict get $branches $rank]] flops"
    lappend sorted {*}[lsort -real -index $across [dict get $branches $rank]]
  }
} else {
  foreach entry [lsort -real -index $across $flops] {
    lappend sorted [concat $entry 0]
  }
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set band [lrange $sorted $first $last]
  set order {}
  set part {}
  set rank [lindex $band 0 3]
  foreach entry $band {
    if {[lindex $entry 3] != $rank} {
      lappend order {*}[band_order $part]
      set part {}
      set rank [lindex $entry 3]
    }
    lappend part $entry
  }
  lappend order {*}[band_order $part]
  lappend chains $order
}

# load joins the net of driver, or a new net of the chain
proc join_pin {driver load chain} {
  global block
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_[[$driver getInst] getName]"]
    $driver connect $net
  }
  $load disconnect
  $load connect $net
}

# the source ties the lanes' scan inputs low; a tie cell left with no load goes
proc release_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    release_output $net
  }
}

# scan_in, this level's flops, a lockup latch, the lanes' chains, scan_out
set lockup_master [$db findMaster $lockup_latch]
if {[llength $scan_lane_order]} {
  set gate_master [$db findMaster $scan_lane_gate]
  set scan_enable [port_net scan_en]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [port_net "scan_in\[$chain\]"]
  set first [lindex $chains $chain 0]
  [$first findITerm SI] connect $scan_in
  set driver [$first findITerm QN]
  foreach inst [lrange [lindex $chains $chain] 1 end] {
    join_pin $driver [$inst findITerm SI] $chain
    set driver [$inst findITerm QN]
  }

  # the latch holds the last bit for half a cycle, so the next segment's first flop can take it under any skew
  set last [lindex $chains $chain end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  join_pin $driver [$lockup findITerm D] $chain
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  $lockup setLocation {*}[$last getLocation]
  $lockup setPlacementStatus PLACED
  set driver [$lockup findITerm Q]

  # each lane's scan input passes a gate that scan_en opens, so that the lanes see the constant of the source in
  # functional mode and the chain's data toggle nothing inside them
  foreach lane $scan_lane_order {
    set lane_inst [$block findInst $lane]
    set lane_pin [$lane_inst findITerm "scan_in\[$chain\]"]
    set gate [odb::dbInst_create $block $gate_master "scan_gate_${lane}_$chain"]
    join_pin $driver [$gate findITerm A] $chain
    [$gate findITerm B] connect $scan_enable
    release_input $lane_pin
    join_pin [$gate findITerm Y] $lane_pin $chain
    set pin_box [$lane_pin getBBox]
    $gate setLocation [expr {[$pin_box xMin] - round(2.0 * $dbu)}] [$pin_box yMin]
    $gate setPlacementStatus PLACED
    set driver [$lane_inst findITerm "scan_out\[$chain\]"]
    $driver disconnect
  }

  set scan_out [port_net "scan_out\[$chain\]"]
  release_output $scan_out
  $driver connect $scan_out
  puts "stitch: chain $chain [llength [lindex $chains $chain]] flops"
}

# clock gates that synthesis put in take scan_en as their test enable, so that shift clocks every register
if {[llength $clock_gating]} {
  set scan_enable [port_net scan_en]
  set opened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $clock_gating cell]} {
      set test_enable [$inst findITerm SE]
      release_input $test_enable
      $test_enable connect $scan_enable
      incr opened
    }
  }
  puts "stitch: $opened clock gates of synthesis opened by scan_en"
}

global_connect

# flow checks
set faults {}
foreach line [split $constraint_messages \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend faults "constraint: $line"
  }
}
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
# the timer warns that the lanes' gated scan inputs are tied in functional mode, which is the gates' purpose
set unconstrained [lsearch -all -inline -not [split [string trim [utl::redirectStringEnd]] \n] {*STA-3793*}]
if {[llength $unconstrained] > 0} {
  lappend faults "endpoints: [lindex $unconstrained 0] [join [lrange $unconstrained 1 10] { }]"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net $message"
  }
}
foreach fault [macro_faults] {
  lappend faults "macro: $fault"
}
foreach fault $faults {
  puts "flow check: $fault"
}
if {[llength $faults] > 0} {
  error "stitch: [llength $faults] flow checks failed"
}

write_verilog $build/stitch.v
save_stage
