source [file join [file dirname [info script]] flat_session.tcl]

set insertion_limits {clk_core 600 clk_div2 715 clk_div4 715}
set level_skew_limit 80
set hierarchy_skew_limit 100
set levels [concat top $lanes]

# the leaf cell or top port that drives the net of a pin
proc clock_driver {pin} {
  set drivers {}
  set connected [[$pin net] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend drivers $other
    }
  }
  $connected finish
  return $drivers
}

# the input of a tree cell that carries the clock, at the pclk mux the one that carries the flop's root clock
proc clock_input {instance root} {
  set inputs {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[get_property $pin direction] eq "input" && [llength $clocks]} {
      lappend inputs $pin
      if {[lsearch -glob $clocks $root*] >= 0} {
        $pins finish
        return $pin
      }
    }
  }
  $pins finish
  return [lindex $inputs 0]
}

# buffers and inverters, clock gates and anything else on a tree
set cell_kinds {}
proc cell_kind {name instance} {
  global cell_kinds
  if {![dict exists $cell_kinds $name]} {
    if {[get_property $instance is_clock_gate]} {
      set kind [expr {[string match *u_clocks.u_gate_* $name] ? "root" : "gate"}]
    } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
      set kind buffer
    } else {
      set kind other
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

# cells from a flop's clock pin back to the top's port, remembered for each cell on the way
set tree_paths {}
proc tree_path {pin root} {
  global tree_paths
  set walked {}
  while {1} {
    set drivers [clock_driver $pin]
    if {[llength $drivers] != 1} {
      return -code error "[llength $drivers] drivers on the clock net at [get_full_name $pin]"
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      if {[get_full_name $driver] ne $root} {
        return -code error "tree reaches port [get_full_name $driver], not $root"
      }
      set path {}
      break
    }
    set instance [$driver instance]
    set name [get_full_name $instance]
    if {[dict exists $tree_paths [list $root $name]]} {
      set path [dict get $tree_paths [list $root $name]]
      break
    }
    lappend walked $instance
    cell_kind $name $instance
    set pin [clock_input $instance $root]
    if {$pin eq "" || [llength $walked] > 64} {
      return -code error "no clock input on $name"
    }
  }
  foreach instance [lreverse $walked] {
    set name [get_full_name $instance]
    set path [linsert $path 0 $name]
    dict set tree_paths [list $root $name] $path
  }
  return $path
}

# clock arrival at every flop, from the top's clk_core pin, by clock and level
set pin_arrival [get_property [get_ports clk_core] arrival_max_rise]
set arrivals {}
set divider_arrivals {}
set branch_arrivals {}
set spare_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[is_spare [get_full_name $pin]]} {
    incr spare_pins
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_lane[0-9])/} $name -> lane] ? $lane : "top"}]
  set branch [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![regexp {^(clk_core|clk_div2|clk_div4|pclk)} $branch -> clock] || ![string is double -strict $arrival]
      || abs($arrival) > 1e6} {
    fault "no arrival of a known clock at $name ($branch, $arrival)"
    continue
  }
  set arrival [expr {$arrival - $pin_arrival}]
  dict lappend branch_arrivals $branch $arrival
  dict update arrivals $clock by_level {
    dict lappend by_level $level $arrival
  }
  if {[string match *u_clocks.div_count* $name]} {
    dict lappend divider_arrivals $level $arrival
  }
}

# the tree behind every clock pin of a flop, latch or SRAM
set tree_cells {}
set tree_depths {}
set branch_depths {}
puts "spare clock pins left out: $spare_pins"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[is_spare $name]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1 || ![regexp {^(clk_core|clk_div2|clk_div4|pclk)} $clocks -> clock]} {
    fault "no single known clock at $name ($clocks)"
    continue
  }
  set level [expr {[regexp {^(u_lane[0-9])/} $name -> lane] ? $lane : "top"}]
  set branch [lindex $clocks 0]
  set root [expr {[string match pclk* $branch] ? "pclk" : "clk_core"}]
  if {[catch {tree_path $pin $root} path]} {
    fault "clock tree of $name: $path"
    continue
  }
  dict lappend tree_depths [list $clock $level] [llength $path]
  dict lappend branch_depths $branch [llength $path]
  foreach cell $path {
    set owner [expr {[regexp {^(u_lane[0-9])/} $cell -> lane] ? $lane : "top"}]
    set kind [dict get $cell_kinds $cell]
    dict set tree_cells [list all $owner] $cell $kind
    if {$owner eq $level} {
      dict set tree_cells [list $clock $level] $cell $kind
    }
  }
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out [open $::env(FLAT_REPORT) w]
proc row {clock figure value limit} {
  global out mode
  if {$limit eq "-"} {
    set result "-"
  } elseif {$value <= $limit} {
    set result pass
  } else {
    set result FAIL
    fault "$clock $figure [format %.1f $value] ps over $limit ps"
  }
  set text [format "%-9s %-44s %8.1f %6s  %s" $clock $figure $value $limit $result]
  puts $out $text
  puts $text
}

foreach clock [lsort [dict keys $arrivals]] {
  set by_level [dict get $arrivals $clock]
  puts $out "\n$mode $corner $clock"
  puts "\n$mode $corner $clock"

  # insertion at the lanes' flops
  set lane_values {}
  foreach lane $lanes {
    if {[dict exists $by_level $lane]} {
      lappend lane_values {*}[dict get $by_level $lane]
    }
  }
  if {[llength $lane_values]} {
    set limit [expr {$mode eq "func" ? [dict get $insertion_limits $clock] : "-"}]
    row $clock "insertion at lane flops, mean" [mean $lane_values] -
    row $clock "insertion at lane flops, max" [tcl::mathfunc::max {*}$lane_values] $limit
  }
  if {[dict exists $by_level top]} {
    row $clock "insertion at top flops, mean" [mean [dict get $by_level top]] -
    row $clock "insertion at top flops, max" [tcl::mathfunc::max {*}[dict get $by_level top]] -
  }

  # skew within each level and across the hierarchy
  set all_values {}
  foreach level $levels {
    if {[dict exists $by_level $level]} {
      row $clock "skew within $level" [spread [dict get $by_level $level]] $level_skew_limit
      lappend all_values {*}[dict get $by_level $level]
    }
  }
  if {[dict size $by_level] > 1} {
    row $clock "skew across the hierarchy" [spread $all_values] $hierarchy_skew_limit
  }

  # the five divided trees, compared by their mean arrival
  if {$clock eq "clk_div4" && [dict size $by_level] > 1} {
    set means [lmap level $levels { expr {[dict exists $by_level $level] ? [mean [dict get $by_level $level]] : [continue]} }]
    row $clock "spread of the five clk_div4 sets' means" [spread $means] $hierarchy_skew_limit
  }
}

# the divider registers of the five clock units
if {[dict size $divider_arrivals]} {
  set values {}
  dict for {level list} $divider_arrivals {
    lappend values {*}$list
  }
  puts $out "\n$mode $corner dividers"
  puts "\n$mode $corner dividers"
  row dividers "skew across the [dict size $divider_arrivals] divider counts" [spread $values] $hierarchy_skew_limit
}
if {[dict size $divider_arrivals] != [llength $levels]} {
  fault "divider counts found in [dict size $divider_arrivals] clock units, not [llength $levels]"
}

# tree cells of each level by clock, and the cells on a clock pin's path from the top's pin. a cell shared by two
# clocks counts under both, and once in the level's row for all clocks, which also holds the top's cells that feed
# the lanes
puts $out "\n$mode $corner trees (clock pins, then the level's buffers, root gates, other gates and other cells,\
  then cells from the pin, min and max)"
puts "\n$mode $corner trees"
foreach key [lsort [dict keys $tree_cells]] {
  lassign $key clock level
  set counts {buffer 0 root 0 gate 0 other 0}
  dict for {cell kind} [dict get $tree_cells $key] {
    dict incr counts $kind
  }
  if {$clock eq "all"} {
    set depths {}
    dict for {depth_key values} $tree_depths {
      if {[lindex $depth_key 1] eq $level} {
        lappend depths {*}$values
      }
    }
  } else {
    set depths [dict get $tree_depths $key]
  }
  set text [format "%-9s %-8s %6d %6d %4d %4d %4d %4d %4d" $clock $level [llength $depths] [dict get $counts buffer] \
    [dict get $counts root] [dict get $counts gate] [dict get $counts other] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  puts $out $text
  puts $text
}

# each branch alone, for the record
puts $out "\n$mode $corner branches (flops, mean and spread of arrival, cells from the pin min and max)"
foreach branch [lsort [dict keys $branch_arrivals]] {
  set values [dict get $branch_arrivals $branch]
  set depths [expr {[dict exists $branch_depths $branch] ? [dict get $branch_depths $branch] : {0}}]
  puts $out [format "%-24s %6d %8.1f %8.1f %4d %4d" $branch [llength $values] [mean $values] [spread $values] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

close $out
if {[llength $faults]} {
  puts "clock tree figures $mode $corner: FAIL, [llength $faults] faults"
  exit 1
}
puts "clock tree figures $mode $corner: PASS"
