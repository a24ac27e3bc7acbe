source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_CHANGE)

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# net terminals as released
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
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# spare list: a spare is free while its inputs are on its cluster's tie nets and its output is open
set tie_pattern "^${spare_prefix}\[0-9\]+_(high|low)\$"
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}(\[0-9\]+)_" $name -> cluster] || [string match *_tie_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  regexp {^([A-Z]+[0-9]*)x} $master -> function
  set free 1
  foreach iterm [$inst getITerms] {
    if {([$iterm getSigType] in {POWER GROUND})} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set free 0
      }
    } elseif {$net eq "NULL" || ![regexp $tie_pattern [$net getName]]} {
      set free 0
    }
  }
  set box [$inst getBBox]
  dict set spares $name [list $function $cluster [$box xCenter] [$box yCenter] $free $master]
}
puts [format "eco: %d spares, %d free" [dict size $spares] \
  [llength [lmap {name spare} $spares {if {[lindex $spare 4]} {set name} else continue}]]]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the released top"
  }
  return $net
}

proc find_iterm {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  return $iterm
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# nets that the change makes, and the places already given to the change's nets
set new_nets {}
foreach gate $change_gates {
  foreach {pin net} [dict get $gate pins] {
    if {$net ni {low high} && [$block findNet $net] eq "NULL"} {
      dict set new_nets $net {}
    }
  }
}
set rewire_places {}
foreach rewire $change_rewire {
  set net [dict get $rewire net]
  if {![dict exists $new_nets $net]} {
    error "eco: rewire to $net, which the change does not make"
  }
  dict lappend rewire_places $net [inst_center [[find_iterm [dict get $rewire pin]] getInst]]
}

# each gate goes to the nearest free spare of its function, measured from the mean place of the pins it meets
set mapping {}
set gate_places {}
foreach gate $change_gates {
  set name [dict get $gate name]
  set function [dict get $gate function]
  set points {}
  foreach {pin net} [dict get $gate pins] {
    if {$net in {low high}} {
      continue
    }
    if {[dict exists $new_nets $net]} {
      if {[dict exists $rewire_places $net]} {
        lappend points {*}[dict get $rewire_places $net]
      }
      if {[dict exists $gate_places $net]} {
        lappend points {*}[dict get $gate_places $net]
      }
      continue
    }
    foreach iterm [[find_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [inst_center [$iterm getInst]]
      }
    }
  }
  if {[llength $points] == 0} {
    error "eco: gate $name meets no placed pin"
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  set best ""
  set best_distance inf
  set nearest_cluster ""
  set nearest_cluster_distance inf
  dict for {spare entry} $spares {
    lassign $entry spare_function cluster spare_x spare_y free
    if {$spare_function ne $function} {
      continue
    }
    set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}]
    if {$distance < $nearest_cluster_distance} {
      set nearest_cluster_distance $distance
      set nearest_cluster $cluster
    }
    if {$free && $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of function $function for gate $name"
  }
  lassign [dict get $spares $best] - cluster spare_x spare_y - master
  dict set spares $best [lreplace [dict get $spares $best] 4 4 0]
  puts [format "eco: %s (%s) on %s in cluster %s, %.1f um from its pins%s" $name $function $best $cluster \
    $best_distance [expr {$cluster ne $nearest_cluster ? ", nearest cluster $nearest_cluster short of $function" : ""}]]
  lappend mapping [list $name $function [dict get $gate finding] $best $master $cluster \
    [format %.3f [expr {$spare_x / double($dbu)}]] [format %.3f [expr {$spare_y / double($dbu)}]] \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [format %.1f $best_distance]]

  # inputs leave the tie net one at a time, then the output joins its net; an input named low or high stays on
  # that tie net, which makes a NAND2 of an AOI21 whose third input is tied low
  set inst [$block findInst $best]
  $inst setDoNotTouch 0
  set connected {}
  foreach {pin net_name} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {$net_name in {low high}} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${spare_prefix}${cluster}_$net_name"} {
        error "eco: pin $pin of $best is not on its cluster's $net_name tie net"
      }
      lappend connected $pin
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
    lappend connected $pin
    if {[dict exists $new_nets $net_name]} {
      dict lappend gate_places $net_name [inst_center $inst]
    }
  }
  foreach iterm [$inst getITerms] {
    if {!([$iterm getSigType] in {POWER GROUND}) && [lsearch $connected [[$iterm getMTerm] getName]] < 0} {
      error "eco: gate $name leaves pin [[$iterm getMTerm] getName] of $best unconnected"
    }
  }
  $inst setDoNotTouch 1
}

# loads moved onto the change's nets
foreach rewire $change_rewire {
  set iterm [find_iterm [dict get $rewire pin]]
  set net [find_net [dict get $rewire net]]
  $iterm disconnect
  $iterm connect $net
  puts "eco: [dict get $rewire pin] moved to [dict get $rewire net]"
}

# each net of the change has one driver among its gates and a load, so a mistyped name of an existing net stops here
foreach name [dict keys $new_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: net $name of the change has $drivers drivers and $loads loads; no net of that name is in the released top"
  }
}

# the change adds, removes, moves and resizes nothing
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: cells were removed"
}

# every net whose pins changed loses its wires and is routed again; the rest keep theirs
set terminals_after [net_terminals]
set changed {}
dict for {net pins} $terminals_after {
  if {![dict exists $terminals_before $net] || [dict get $terminals_before $net] ne $pins} {
    lappend changed $net
  }
}
dict for {net pins} $terminals_before {
  if {![dict exists $terminals_after $net]} {
    error "eco: net $net was removed"
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch 0
}
puts [format "eco: %d gates on spares, %d pins moved, %d nets to route again" [llength $mapping] \
  [llength $change_rewire] [llength $changed]]

set out $::env(BUILD_DIR)
set channel [open $out/spare_mapping.csv w]
puts $channel "gate,function,finding,spare,master,cluster,spare_x_um,spare_y_um,pins_x_um,pins_y_um,distance_um"
foreach row $mapping {
  puts $channel [join $row ,]
}
close $channel
set channel [open $out/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

write_db $out/spares.odb
write_def $out/spares.def
