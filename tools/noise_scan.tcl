source $::env(FLOW_DIR)/common.tcl

set scan $::env(NOISE_DIR)
set corner $::env(NOISE_CORNER)
set parasitics $::env(NOISE_PARASITICS)
set coupling_factor [expr {[info exists ::env(NOISE_COUPLING_FACTOR)] ? $::env(NOISE_COUPLING_FACTOR) : 1}]
set source_database [expr {[info exists ::env(NOISE_SOURCE)] ? $::env(NOISE_SOURCE) : $::env(NOISE_DATABASE)}]
set parasitics_note [expr {[info exists ::env(NOISE_PARASITICS_NOTE)] ? $::env(NOISE_PARASITICS_NOTE) : ""}]
file mkdir $scan

# the routed level with its tree, in the functional mode at one corner
read_db $::env(NOISE_DATABASE)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# without routed wires and their extraction the repair falls back on placement estimates and still prints its
# table, so both are demanded here
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "noise scan: [$block getName] has no routed wires"
}
if {![file exists $parasitics]} {
  error "noise scan: the extraction $parasitics is missing"
}
read_spef -keep_capacitive_coupling -coupling_reduction_factor $coupling_factor $parasitics

# drivers that the extraction leaves out must be those of nets without wires
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "noise scan: no annotation report for $parasitics"
}
set wired_unannotated {}
foreach line [split $annotation \n] {
  set pin [lindex $line 0]
  if {[llength $line] != 1 || ![llength [get_pins -quiet $pin]]} {
    continue
  }
  foreach pin_net [get_nets -quiet -of [get_pins $pin]] {
    if {$pin_net eq "NULL"} {
      continue
    }
    set net [$block findNet [get_full_name $pin_net]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend wired_unannotated $pin
    }
  }
}
puts "noise scan: $unannotated drivers unannotated, [llength $wired_unannotated] of them on routed nets"
if {$unannotated >= $routed || [llength $wired_unannotated] > 0} {
  error "noise scan: $parasitics leaves routed nets unannotated: [lrange $wired_unannotated 0 4]"
}

# pins of interest by cell
set set_reset_pins {DFFASRHQN* {SETN RESETN} ASYNC_DFF* {SET RESET}}
set gate_pins {ICG* {ENA SE}}
set block_classes {fakeram_256x64 sram prstx_lane lane}
set block_clock_pins {clk clk_core}
set class_groups {set_reset set_reset gate_enable gate_enable gate_scan_enable gate_enable sram block_pin
  lane block_pin port block_pin}

proc pin_class {master pin} {
  global set_reset_pins gate_pins block_classes block_clock_pins
  foreach {pattern names} $set_reset_pins {
    if {[string match $pattern $master] && $pin in $names} {
      return set_reset
    }
  }
  foreach {pattern names} $gate_pins {
    if {[string match $pattern $master] && $pin in $names} {
      return [expr {$pin eq "SE" ? "gate_scan_enable" : "gate_enable"}]
    }
  }
  if {[dict exists $block_classes $master] && $pin ni $block_clock_pins} {
    return [dict get $block_classes $master]
  }
  return ""
}

# nets that reach these pins, with their loads by class
set targets [dict create]
set hardened_blocks 0
set set_reset_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr hardened_blocks
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set class [pin_class $master [$mterm getName]]
    set net [$iterm getNet]
    if {$class eq "" || $net eq "NULL"} {
      continue
    }
    if {$class eq "set_reset"} {
      incr set_reset_count
    }
    dict lappend targets [$net getName] [list $class "[$inst getName]/[$mterm getName]"]
  }
}

# the level's own ports, inputs and outputs; clock ports belong to the tree
set clock_ports {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clock_ports [get_full_name $clock_source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  dict lappend targets [$net getName] [list port [$bterm getName]]
}

proc net_driver {net_name} {
  foreach pin [get_pins -of [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of $pin]
      return [list [get_full_name $cell] [get_property $cell ref_name] [get_full_name $pin]]
    }
  }
  return [list [get_full_name [get_nets $net_name]] port ""]
}

proc load_object {class name} {
  return [expr {$class eq "port" ? [get_ports $name] : [get_pins $name]}]
}

# an input port has no driver to compare, so its loads stand in for one
proc load_signature {class name} {
  set object [load_object $class $name]
  set net [get_nets -of $object]
  if {$class eq "port" && [get_property $object direction] eq "input"} {
    return [list [lsort [lmap pin [get_pins -of $net] {get_full_name $pin}]] port]
  }
  return [net_driver [get_full_name $net]]
}

proc load_slew {class name} {
  set object [load_object $class $name]
  if {$class ne "port" || [get_property $object direction] eq "output"} {
    return [get_property $object slew_max]
  }
  set slew 0
  foreach pin [get_pins -of [get_nets -of $object]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

proc net_capacitance {net_name} {
  utl::redirectStringBegin
  report_net $net_name
  set net_report [utl::redirectStringEnd]
  utl::redirectStringBegin
  report_net_couplings $net_name
  set coupling_report [utl::redirectStringEnd]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
    error "noise scan: no capacitance for $net_name"
  }
  if {$high eq ""} {
    set high $low
  }
  if {![regexp {coupled ([0-9.]+)} $coupling_report -> coupled]} {
    set coupled 0
  }
  return [list $high $coupled]
}

# drivers of every load before the repair, to tell afterwards what it changed
set before [dict create]
dict for {net_name loads} $targets {
  foreach load $loads {
    dict set before [lindex $load 1] [load_signature {*}$load]
  }
}

set rows {}
dict for {net_name loads} $targets {
  lassign [net_driver $net_name] driver driver_cell
  set wire [[$block findNet $net_name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : double([$wire getLength]) / $units}]
  lassign [net_capacitance $net_name] total coupled
  set slew 0
  foreach load $loads {
    set slew [expr {max($slew, [load_slew {*}$load])}]
  }
  lappend rows [dict create net $net_name full_name [get_full_name [get_nets $net_name]] loads $loads \
    driver $driver driver_cell $driver_cell length $length total $total coupled $coupled slew $slew]
}

# the repair may name cells and nets that it adds itself, so each name is traced back, within the trial, to the
# routed driver or input port of its net
set cells_before [dict create]
foreach cell [get_cells *] {
  dict set cells_before [get_full_name $cell] 1
}

proc routed_source {net_name} {
  global cells_before
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [get_nets $net_name]
    set driver ""
    foreach pin [get_pins -of $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      set ports [get_ports -quiet -of $net]
      if {![llength $ports]} {
        error "noise scan: $net_name has neither a driver nor a port"
      }
      return [list port [get_full_name [lindex $ports 0]]]
    }
    set cell [get_cells -of $driver]
    if {[dict exists $cells_before [get_full_name $cell]]} {
      return [list pin [get_full_name $driver]]
    }
    set inputs [get_pins -of $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "noise scan: [get_full_name $cell], added by the repair, has [llength $inputs] inputs"
    }
    set net_name [get_full_name [get_nets -of $inputs]]
  }
  error "noise scan: no routed driver found behind $net_name"
}

# the router's noise lines; each one that it prints must take one of these forms
set noise_forms {
  RSZ-9970 {^Found (\d+) net\(s\) ahead of set or reset pins or into blocks that switching neighbours could flip\.$}
  RSZ-9971 {^Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply\. Stronger drivers, buffers or space for the wires cure it\.$}
  RSZ-9972 {^Found (\d+) net\(s\) into or over blocks that need sharper edges\.$}
  RSZ-9973 {^Switching neighbours could put (\d+) input\(s\) of blocks over their limit of slew: (\S+) has ([0-9.]+), where repairs aim under ([0-9.]+)\. A stronger driver or a buffer near the pin cures it\.$}
  RSZ-9976 {^Among hardened blocks, switching neighbours may throw wires with edges over ([0-9.]+)\. (\d+) pin\(s\) have such: (\S+) has ([0-9.]+)\. A stronger driver or a buffer cures it\.$}
}

# the analysis runs inside the repair alone, so the repair is tried and taken back, and the database is never saved
utl::redirectStringBegin
set_signoff_parts -noise_cures 1
begin_trial
repair_design
set messages [utl::redirectStringEnd]
puts -nonewline $messages

set message_file [open $scan/messages.txt w]
puts -nonewline $message_file $messages
close $message_file

set router_counts [dict create flip_nets 0 set_reset_flips 0 sharper_edge_nets 0 block_inputs 0 edge_pins 0]
set edge_limit ""
set named {}
set cures_on 0
set noise_lines 0
set table_end 0
foreach line [split $messages \n] {
  if {[string trim $line] eq "" || [regexp {^(Iteration \||-+$|\s*\d+ \|)} $line]} {
    continue
  }
  if {[regexp {^\s*final \|} $line]} {
    set table_end 1
    continue
  }
  if {![regexp {^\[(INFO|WARNING|ERROR) ([A-Z]+-\d+)\] (.*)$} $line -> severity id text]} {
    error "noise scan: unparsed line from the repair: $line"
  }
  if {$severity eq "ERROR"} {
    error "noise scan: the repair stopped: $line"
  }
  if {$id eq "LPN-0371"} {
    set cures_on [regexp {(^|\s)-noise_cures 1\M} $text]
    continue
  }
  if {![dict exists $noise_forms $id]} {
    if {[string match RSZ-997* $id] || [string match -nocase *neighbour* $text]} {
      error "noise scan: unparsed noise line: $line"
    }
    continue
  }
  if {![regexp [dict get $noise_forms $id] $text -> first second third fourth]} {
    error "noise scan: unparsed noise line: $line"
  }
  incr noise_lines
  switch $id {
    RSZ-9970 {
      dict incr router_counts flip_nets $first
    }
    RSZ-9971 {
      dict incr router_counts set_reset_flips $first
      lappend named [list $id net $second "flip, moves $third of the supply"]
    }
    RSZ-9972 {
      dict incr router_counts sharper_edge_nets $first
    }
    RSZ-9973 {
      dict incr router_counts block_inputs $first
      lappend named [list $id pin $second "slew $third ps at $second, repairs aim under $fourth"]
    }
    RSZ-9976 {
      set edge_limit $first
      dict incr router_counts edge_pins $second
      lappend named [list $id pin $third "edge $fourth ps at $third, limit $first"]
    }
  }
}

# a scan whose repair printed no table, ran without the cures, or printed no noise line where the level has
# hardened blocks did not run; a level without blocks gives the analysis no object unless a reset net is at risk
if {!$table_end} {
  error "noise scan: the repair printed no result table"
}
if {!$cures_on} {
  error "noise scan: the router did not confirm its noise cures on"
}
if {$hardened_blocks > 0 && $noise_lines == 0} {
  error "noise scan: the repair printed no noise analysis, with $hardened_blocks hardened blocks in the level"
}

# named objects traced to their routed drivers while the trial's cells still stand
set named_sources {}
foreach entry $named {
  lassign $entry id kind name figure
  if {$kind eq "pin"} {
    set objects [get_pins -quiet $name]
    if {![llength $objects]} {
      set objects [get_ports -quiet $name]
    }
    if {[llength $objects] != 1} {
      error "noise scan: the router names pin $name, which the trial does not hold"
    }
    set objects [get_nets -of $objects]
  } else {
    set objects [get_nets -quiet $name]
  }
  if {[llength $objects] != 1} {
    error "noise scan: the router names $name, which the trial does not hold as one net"
  }
  lappend named_sources [list {*}$entry [routed_source [get_full_name $objects]]]
}

set after [dict create]
dict for {net_name loads} $targets {
  foreach load $loads {
    dict set after [lindex $load 1] [load_signature {*}$load]
  }
}
end_trial -undo

# the repair counts flip nets without naming them and leaves nets under dont_touch out, so every routed net but a
# part is marked, and the part is halved while the count stays above 0. Marking the part itself would change the order
# of the other cures, after which the repair may count one wire twice, and the search follows the scan's own trial
# because some warnings are printed once a session.
proc flip_count {marked {watched {}}} {
  global flip_after
  utl::redirectStringBegin
  begin_trial
  if {[llength $marked]} {
    set_dont_touch [get_nets $marked]
  }
  set_signoff_parts -noise_cures 1
  repair_design
  foreach net_name $watched {
    dict set flip_after $net_name [flip_state $net_name]
  }
  end_trial -undo
  set messages [utl::redirectStringEnd]
  set count 0
  regexp {\[INFO RSZ-9970\] Found (\d+) net\(s\)} $messages -> count
  return $count
}

proc flip_search {part} {
  global routed_nets
  set inside [dict create]
  foreach net_name $part {
    dict set inside $net_name 1
  }
  set others [lmap net_name $routed_nets {expr {[dict exists $inside $net_name] ? [continue] : $net_name}}]
  if {[flip_count $others] == 0} {
    return {}
  }
  if {[llength $part] == 1} {
    return $part
  }
  set half [expr {[llength $part] / 2}]
  return [concat [flip_search [lrange $part 0 [expr {$half - 1}]]] [flip_search [lrange $part $half end]]]
}

# driver cell and loads of a flip net, to tell what the repair changed on it
proc flip_state {net_name} {
  lassign [net_driver $net_name] driver driver_cell
  set loads {}
  foreach pin [get_pins -of [get_nets $net_name]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads [list [get_full_name $pin] [get_property [get_cells -of $pin] ref_name]]
    }
  }
  return [list $driver_cell [lsort -index 0 $loads]]
}

set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend routed_nets [$net getName]
  }
}
set flip_nets {}
set flip_before [dict create]
set flip_after [dict create]
set flip_figures [dict create]
if {[dict get $router_counts flip_nets] > 0} {
  set flip_nets [flip_search $routed_nets]
  if {[flip_count $flip_nets] != 0} {
    error "noise scan: the repair still counts flip nets with the named ones ($flip_nets) under dont_touch"
  }
  foreach net_name $flip_nets {
    dict set flip_before $net_name [flip_state $net_name]
    lassign [net_capacitance $net_name] total coupled
    dict set flip_figures $net_name "flip, coupled [format %.3f $coupled] of [format %.3f $total] fF"
  }
  set recount [flip_count {} $flip_nets]
  if {$recount != [dict get $router_counts flip_nets]} {
    error "noise scan: the repair counts $recount flip nets after the search, [dict get $router_counts flip_nets] before"
  }
}

foreach net_name $flip_nets {
  lassign [net_driver $net_name] driver driver_cell driver_pin
  if {$driver_pin eq ""} {
    set source [list port [get_full_name [lindex [get_ports -of [get_nets $net_name]] 0]]]
  } else {
    set source [list pin $driver_pin]
  }
  lappend named_sources [list RSZ-9970 net $net_name [dict get $flip_figures $net_name] $source]
}

# classes that a named net reaches through combinational cells, up to the first register, block or port, with the
# logic gates (buffers and inverters not counted) on the way
proc reached_classes {net_name} {
  global clock_ports block_classes
  set found {}
  set visited [dict create]
  set queue [list [list $net_name 0 -]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item name gates through
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    set net [get_nets $name]
    foreach port [get_ports -quiet -of $net] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend found [list port [get_full_name $port] $gates $through]
      }
    }
    foreach pin [get_pins -of $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of $pin]
      set master [get_property $cell ref_name]
      set class [pin_class $master [get_property $pin lib_pin_name]]
      if {$class ne ""} {
        lappend found [list $class [get_full_name $pin] $gates $through]
        continue
      }
      set library_cell [get_lib_cells -quiet -of $cell]
      if {![llength $library_cell] || [dict exists $block_classes $master] || [get_property $library_cell is_sequential]} {
        continue
      }
      set logic [expr {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]}]
      set next_through [expr {$through eq "-" && $logic ? "[get_full_name $cell] ($master)" : $through}]
      foreach output [get_pins -of $cell -filter "direction == output"] {
        foreach output_net [get_nets -quiet -of $output] {
          if {$output_net ne "NULL"} {
            lappend queue [list [get_full_name $output_net] [expr {$gates + $logic}] $next_through]
          }
        }
      }
    }
  }
  return $found
}

set figures [dict create]
set flip_reached [dict create]
set named_groups [dict create set_reset {} gate_enable {} block_pin {} other {}]
set named_file [open $scan/named.txt w]
puts $named_file [join {group class net gates first_gate pin message figure named} \t]
foreach entry $named_sources {
  lassign $entry id kind name figure source
  lassign $source source_kind source_name
  set object [expr {$source_kind eq "port" ? [get_ports $source_name] : [get_pins $source_name]}]
  set net_name [get_full_name [get_nets -of $object]]
  dict lappend figures $net_name $figure
  set reached [reached_classes $net_name]
  if {$id eq "RSZ-9970"} {
    dict set flip_reached $name $reached
  }
  # the slow-edge warning's one example pin is kept in the table, but it names no net that a neighbour could flip
  if {$id eq "RSZ-9976"} {
    set pins [lmap hit $reached {lindex $hit 1}]
    puts $named_file [join [list edge - $net_name - - [join [lrange $pins 0 3] ,] $id $figure "$kind $name"] \t]
    continue
  }
  if {![llength $reached]} {
    set loads {}
    foreach pin [get_pins -of [get_nets $net_name]] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads [get_full_name $pin]
      }
    }
    dict set named_groups other $net_name 1
    puts $named_file [join [list other - $net_name - - "loads [join [lrange $loads 0 3] ,]" $id $figure "$kind $name"] \t]
    continue
  }
  foreach hit $reached {
    lassign $hit class pin gates through
    set group [dict get $class_groups $class]
    dict set named_groups $group $net_name 1
    puts $named_file [join [list $group $class $net_name $gates $through $pin $id $figure "$kind $name"] \t]
  }
}
close $named_file

# the table, one line per net and class
proc repair_change {loads} {
  global before after
  set changes {}
  foreach load $loads {
    set name [lindex $load 1]
    lassign [dict get $before $name] old_driver old_cell
    lassign [dict get $after $name] new_driver new_cell
    if {$new_driver ne $old_driver} {
      lappend changes [expr {$new_cell eq "port" ? "buffer" : "buffer $new_cell"}]
    } elseif {$new_cell ne $old_cell} {
      lappend changes "resize $new_cell"
    }
  }
  set changes [lsort -unique $changes]
  return [expr {[llength $changes] ? [join $changes ,] : "none"}]
}

set table [open $scan/noise_table.txt w]
puts $table "# $level at $corner in func: database $source_database, parasitics $parasitics$parasitics_note,\
  couplings times $coupling_factor"
puts $table [join {class net pins driver driver_cell wire_um slew_ps total_ff coupled_ff coupled_share router_figure trial_repair first_pins} \t]
set counts [dict create]
set classes {set_reset gate_enable gate_scan_enable sram lane port}
foreach row [lsort -command {apply {{a b} {expr {[dict get $b slew] > [dict get $a slew] ? 1 : -1}}}} $rows] {
  set net [dict get $row net]
  foreach class $classes {
    set pins {}
    foreach load [dict get $row loads] {
      if {[lindex $load 0] eq $class} {
        lappend pins [lindex $load 1]
      }
    }
    if {![llength $pins]} {
      continue
    }
    dict incr counts $class
    set figure "-"
    if {[dict exists $figures [dict get $row full_name]]} {
      set figure [join [dict get $figures [dict get $row full_name]] "; "]
    }
    set total [dict get $row total]
    set share [expr {$total > 0 ? [dict get $row coupled] / $total : 0}]
    puts $table [join [list $class $net [llength $pins] [dict get $row driver] [dict get $row driver_cell] \
      [format %.2f [dict get $row length]] [format %.1f [dict get $row slew]] [format %.3f $total] \
      [format %.3f [dict get $row coupled]] [format %.3f $share] $figure [repair_change [dict get $row loads]] \
      [join [lrange $pins 0 3] ,]] \t]
  }
}

# flip nets get rows of their own, by the classes of the pins that they reach, unless they drive those pins directly
foreach net_name $flip_nets {
  if {[dict exists $targets $net_name]} {
    continue
  }
  lassign [net_driver $net_name] driver driver_cell driver_pin
  set wire [[$block findNet $net_name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : double([$wire getLength]) / $units}]
  lassign [net_capacitance $net_name] total coupled
  set share [expr {$total > 0 ? $coupled / $total : 0}]
  set slew [expr {$driver_pin eq "" ? 0 : [get_property [get_pins $driver_pin] slew_max]}]
  lassign [dict get $flip_before $net_name] old_cell old_loads
  lassign [dict get $flip_after $net_name] new_cell new_loads
  set changes {}
  if {$new_cell ne $old_cell} {
    lappend changes "resize $new_cell"
  }
  if {$new_loads ne $old_loads} {
    lappend changes "buffer [join [lmap load $new_loads {expr {$load in $old_loads ? [continue] : [lindex $load 1]}}] ,]"
  }
  set figure [join [dict get $figures [get_full_name [get_nets $net_name]]] "; "]
  set reached [expr {[dict exists $flip_reached $net_name] ? [dict get $flip_reached $net_name] : {}}]
  foreach class [lsort -unique [lmap hit $reached {lindex $hit 0}]] {
    set pins [lmap hit $reached {expr {[lindex $hit 0] eq $class ? [lindex $hit 1] : [continue]}}]
    puts $table [join [list $class $net_name [llength $pins] $driver $driver_cell [format %.2f $length] \
      [format %.1f $slew] [format %.3f $total] [format %.3f $coupled] [format %.3f $share] $figure \
      [expr {[llength $changes] ? [join $changes ,] : "none"}] [join [lrange $pins 0 3] ,]] \t]
  }
  if {![llength $reached]} {
    puts $table [join [list other $net_name 0 $driver $driver_cell [format %.2f $length] [format %.1f $slew] \
      [format %.3f $total] [format %.3f $coupled] [format %.3f $share] $figure \
      [expr {[llength $changes] ? [join $changes ,] : "none"}] -] \t]
  }
}
close $table

# named nets ahead of set or reset pins, gate enables and block pins get a stronger driver of the same function, or a
# buffer where the driver is a port or a block
set cures [open $scan/cures.txt w]
puts $cures "# net action instance cell"
set cure_count 0
set cure_nets {}
foreach group {set_reset gate_enable block_pin} {
  lappend cure_nets {*}[dict keys [dict get $named_groups $group]]
}
foreach net_name [lsort -unique $cure_nets] {
  lassign [net_driver $net_name] driver driver_cell
  set stronger ""
  if {[regexp {^(.*x)(\d+)(_ASAP7_75t_[LRS])$} $driver_cell -> stem drive flavor]} {
    foreach candidate [list ${stem}[expr {2 * $drive}]$flavor ${stem}[expr {$drive + 1}]$flavor] {
      if {[llength [get_lib_cells -quiet */$candidate]]} {
        set stronger $candidate
        break
      }
    }
  }
  if {$stronger ne ""} {
    puts $cures "$net_name resize $driver $stronger"
  } else {
    puts $cures "$net_name buffer $driver BUFx4_ASAP7_75t_R"
  }
  incr cure_count
}
if {$cure_count == 0} {
  puts $cures "# the analysis named no net ahead of a set or reset pin, a gate enable or a block pin"
}
close $cures

# one line for the summary of all levels and corners
set group_counts [dict map {group nets} $named_groups {dict size $nets}]
set summary [open $scan/summary.txt w]
puts $summary [join {level corner mode couplings named_set_reset named_gate_enable named_block_pin named_other
  flip_nets set_reset_flips block_inputs edge_pins edge_limit_ps sharper_edge_nets hardened_blocks
  set_reset_pins} \t]
puts $summary [join [list $level $corner func $coupling_factor {*}[dict values $group_counts] \
  {*}[lmap key {flip_nets set_reset_flips block_inputs edge_pins} {dict get $router_counts $key}] \
  [expr {$edge_limit eq "" ? "-" : $edge_limit}] [dict get $router_counts sharper_edge_nets] $hardened_blocks \
  $set_reset_count] \t]
close $summary

puts "noise scan: $level at $corner, couplings times $coupling_factor, $hardened_blocks hardened blocks,\
  $set_reset_count set or reset pins"
puts "noise scan: flip nets [dict get $router_counts flip_nets], at set or reset pins\
  [dict get $router_counts set_reset_flips], block inputs over slew [dict get $router_counts block_inputs],\
  sharper edge nets [dict get $router_counts sharper_edge_nets], edge pins [dict get $router_counts edge_pins],\
  edge limit [expr {$edge_limit eq "" ? "none printed" : "$edge_limit ps"}]"
puts "noise scan: named nets [dict size $figures]: set or reset [dict get $group_counts set_reset], gate enable\
  [dict get $group_counts gate_enable], block pin [dict get $group_counts block_pin], other [dict get $group_counts other]"
puts "noise scan: flip nets named [llength $flip_nets]: [expr {[llength $flip_nets] ? [join $flip_nets ", "] : "none"}]"
foreach class $classes {
  puts "noise scan: $class nets [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]"
}
puts "noise scan: wrote noise_table.txt, named.txt, cures.txt, summary.txt and messages.txt in $scan"
