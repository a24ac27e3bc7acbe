source $::env(FLOW_DIR)/common.tcl

load_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round(0.054 * $dbu)}]

# registers and clock gates after global placement
set registers {}
foreach inst [$block getInsts] {
  if {[regexp $spare_cover_masters [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [string map {\\ {}} [$inst getName]] [$box xCenter] [$box yCenter]]
  }
}
if {[llength $registers] == 0} {
  error "spares: no registers found"
}

# one cluster at the register of each control group nearest the group's mean place, which keeps it in the rows
# where the mean falls over an SRAM between parts of the group
set centres {}
dict for {group patterns} $spare_control_groups {
  set members {}
  set x 0.0
  set y 0.0
  foreach register $registers {
    lassign $register name register_x register_y
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend members $register
        set x [expr {$x + $register_x}]
        set y [expr {$y + $register_y}]
        break
      }
    }
  }
  set count [llength $members]
  if {$count == 0} {
    error "spares: control group $group has no register"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set best inf
  foreach member $members {
    set distance [expr {hypot([lindex $member 1] - $x, [lindex $member 2] - $y)}]
    if {$distance < $best} {
      set best $distance
      set centre [lrange $member 1 2]
    }
  }
  lappend centres [list {*}$centre $group]
  puts [format "spares: control group %s, %d registers and clock gates" $group $count]
}

# the rest at the register farthest from every cluster so far, which bounds the distance to the nearest one
proc nearest_distance {x y} {
  global centres
  set best inf
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

while {[llength $centres] < $spare_clusters} {
  set far_distance -1
  foreach register $registers {
    lassign $register name x y
    set distance [nearest_distance $x $y]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far [list $x $y]
    }
  }
  lappend centres [list {*}$far cover]
}

set worst 0.0
foreach register $registers {
  set worst [expr {max($worst, [nearest_distance [lindex $register 1] [lindex $register 2]])}]
}
puts [format "spares: %d clusters, largest distance from a register to the nearest one %.1f um" \
  [llength $centres] [expr {$worst / $dbu}]]

# each cluster: its tie cells, then its gates packed in short rows around the centre; the legalizer of the next
# stage moves them into free sites
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

set created 0
set index 0
foreach centre $centres {
  lassign $centre centre_x centre_y group
  set cluster [format "%s%02d" $spare_prefix $index]
  incr index

  set ties {}
  foreach {level master_name pin_name} [list low $spare_tie_low L high $spare_tie_high H] {
    set tie [odb::dbInst_create $block [spare_master $master_name] ${cluster}_tie_$level]
    set net [odb::dbNet_create $block ${cluster}_$level]
    [$tie findITerm $pin_name] connect $net
    $tie setDoNotTouch 1
    dict set ties $level $net
  }

  set cells [list ${cluster}_tie_low ${cluster}_tie_high]
  set count 0
  foreach {master_name copies high_pins} $spare_cluster_cells {
    set master [spare_master $master_name]
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master ${cluster}_[string tolower $kind]_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set level [expr {[lsearch -exact $high_pins $pin] >= 0 || $high_pins eq "*" ? "high" : "low"}]
        $iterm connect [dict get $ties $level]
      }
      # flops stay free for the tree builder, which stops on a held register
      if {![regexp $spare_register_masters $master_name]} {
        $inst setDoNotTouch 1
      }
      lappend cells ${cluster}_[string tolower $kind]_$copy
      incr count
    }
  }

  # tie nets are held only once every input is on them
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }

  set row_width [expr {round($spare_cluster_width * $dbu)}]
  set x [expr {$centre_x - $row_width / 2}]
  set y [expr {$centre_y - $row_step}]
  set x_start $x
  foreach name $cells {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x_start + $row_width} {
      set x $x_start
      set y [expr {$y + $row_step}]
    }
    set place_x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set place_y [expr {max([$core yMin], min([$core yMax] - $row_step, $y))}]
    set place_x [expr {[$core xMin] + (($place_x - [$core xMin]) / $site_step) * $site_step}]
    set place_y [expr {[$core yMin] + (($place_y - [$core yMin]) / $row_step) * $row_step}]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  incr created [llength $cells]
  puts [format "spares: %s at (%.1f, %.1f) um, %s, %d gates and 2 tie cells" $cluster \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $group $count]
}
puts "spares: $created cells in [llength $centres] clusters"

global_connect
save_stage
