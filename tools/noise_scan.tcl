source $::env(FLOW_DIR)/common.tcl

set scan $::env(NOISE_DIR)
set parasitics $::env(NOISE_PARASITICS)
set coupling_factor [expr {[info exists ::env(NOISE_COUPLING_FACTOR)] ? $::env(NOISE_COUPLING_FACTOR) : 1}]
file mkdir $scan

read_db $::env(NOISE_DATABASE)
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
set_dont_use $dont_use_cells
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
  if {[catch {get_full_name [get_nets -of [get_pins $pin]]} net_name]} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend wired_unannotated $pin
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
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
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
    dict lappend targets [$net getName] [list $class "[$inst getName]/[$mterm getName]"]
  }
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

# drivers of every load pin before the repair, to tell afterwards what it changed
set before [dict create]
dict for {net_name loads} $targets {
  foreach load $loads {
    set pin [lindex $load 1]
    dict set before $pin [net_driver [get_full_name [get_nets -of [get_pins $pin]]]]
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
    set slew [expr {max($slew, [get_property [get_pins [lindex $load 1]] slew_max])}]
  }
  lappend rows [dict create net $net_name loads $loads driver $driver driver_cell $driver_cell length $length \
    total $total coupled $coupled slew $slew]
}

# the analysis runs inside the repair alone, so the repair is tried and taken back, and the database is never saved
set_signoff_parts -noise_cures 1
utl::redirectStringBegin
begin_trial
repair_design
set after [dict create]
dict for {pin driver} $before {
  dict set after $pin [net_driver [get_full_name [get_nets -of [get_pins $pin]]]]
}
end_trial -undo
set messages [utl::redirectStringEnd]
puts -nonewline $messages

set message_file [open $scan/messages.txt w]
puts -nonewline $message_file $messages
close $message_file

# a scan whose repair printed no table or no noise lines did not run
if {![regexp -line {^\s*final \|} $messages]} {
  error "noise scan: the repair printed no result table"
}
if {![regexp {RSZ-99(70|71|72|73|76)} $messages]} {
  error "noise scan: the repair printed no noise analysis"
}
set flip_count 0
regexp {RSZ-9970\] Found (\d+) net} $messages -> flip_count
set edge_count 0
regexp {RSZ-9972\] Found (\d+) net} $messages -> edge_count
set flips [dict create]
foreach {- net fraction} [regexp -all -inline {(\S+) may move by ([0-9.]+) of the supply} $messages] {
  dict set flips $net $fraction
}
set edge_limit ""
set edges [dict create]
if {[regexp {edges over ([0-9.]+)\. (\d+) pin\(s\) have such: (\S+) has ([0-9.]+)} $messages -> edge_limit - pin edge]} {
  dict set edges $pin $edge
}
foreach {- pin value limit} [regexp -all -inline {(\S+) has ([0-9.]+), where repairs aim under ([0-9.]+)} $messages] {
  dict set edges $pin $value
}

# the table, one line per net and class
proc repair_change {loads} {
  global before after
  set changes {}
  foreach load $loads {
    set pin [lindex $load 1]
    lassign [dict get $before $pin] old_driver old_cell
    lassign [dict get $after $pin] new_driver new_cell
    if {$new_driver ne $old_driver} {
      lappend changes "buffer $new_cell"
    } elseif {$new_cell ne $old_cell} {
      lappend changes "resize $new_cell"
    }
  }
  set changes [lsort -unique $changes]
  return [expr {[llength $changes] ? [join $changes ,] : "none"}]
}

set table [open $scan/noise_table.txt w]
puts $table [join {class net pins driver driver_cell wire_um slew_ps total_ff coupled_ff coupled_share router_figure trial_repair first_pins} \t]
set counts [dict create]
set classes {set_reset gate_enable gate_scan_enable sram lane}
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
    if {[dict exists $flips $net]} {
      set figure "moves [dict get $flips $net] of supply"
    }
    foreach pin $pins {
      if {[dict exists $edges $pin]} {
        set figure "edge [dict get $edges $pin] ps at $pin"
      }
    }
    set total [dict get $row total]
    set share [expr {$total > 0 ? [dict get $row coupled] / $total : 0}]
    puts $table [join [list $class $net [llength $pins] [dict get $row driver] [dict get $row driver_cell] \
      [format %.2f [dict get $row length]] [format %.1f [dict get $row slew]] [format %.3f $total] \
      [format %.3f [dict get $row coupled]] [format %.3f $share] $figure [repair_change [dict get $row loads]] \
      [join [lrange $pins 0 3] ,]] \t]
  }
}
close $table

# set and reset nets that the analysis names get a stronger driver of the same function, or a buffer where the
# driver is a port or a block
set cures [open $scan/cures.txt w]
puts $cures "# net action instance cell pins"
set cure_count 0
foreach row $rows {
  set net [dict get $row net]
  if {![dict exists $flips $net]} {
    continue
  }
  set pins {}
  foreach load [dict get $row loads] {
    if {[lindex $load 0] eq "set_reset"} {
      lappend pins [lindex $load 1]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set driver_cell [dict get $row driver_cell]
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
    puts $cures "$net resize [dict get $row driver] $stronger [join $pins ,]"
  } else {
    puts $cures "$net buffer [dict get $row driver] BUFx4_ASAP7_75t_R [join $pins ,]"
  }
  incr cure_count
}
if {$cure_count == 0} {
  puts $cures "# the analysis named no net ahead of a set or reset pin"
}
close $cures

puts "noise scan: flip nets $flip_count, named [dict size $flips], sharper edge nets $edge_count, edge limit\
  [expr {$edge_limit eq "" ? "none printed" : "$edge_limit ps"}]"
foreach class $classes {
  puts "noise scan: $class nets [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]"
}
puts "noise scan: wrote $scan/noise_table.txt, $scan/cures.txt and $scan/messages.txt"
