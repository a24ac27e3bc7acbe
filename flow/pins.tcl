source $::env(FLOW_DIR)/common.tcl

load_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# bits of the named ports in bus order, bit 0 first
proc port_bits {names} {
  global block
  set bits {}
  foreach name $names {
    set indexed {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend indexed [list 0 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> index]} {
        lappend indexed [list $index $port]
      }
    }
    if {[llength $indexed] == 0} {
      error "pins: no port matches $name"
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# pins of one group spread evenly over their share of the edge
proc place_group {side layer start end args} {
  global die_width die_height
  set names $args
  set bits [port_bits $names]
  set length [expr {$side eq "west" || $side eq "east" ? $die_height : $die_width}]
  set count [llength $bits]
  set step [expr {$count > 1 ? ($end - $start) * $length / ($count - 1) : 0.0}]
  set position [expr {$start * $length}]
  foreach bit $bits {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

foreach {side groups} $pin_groups {
  foreach group $groups {
    place_group $side [dict get $pin_layers $side] {*}$group
  }
}

# every port must have been named in a group
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no side"
  }
}

save_stage
