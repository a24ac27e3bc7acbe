source [file join [file dirname [info script]] flat_session.tcl]

set insertion_limits {clk_core 600 clk_div2 715 clk_div4 715}
set level_skew_limit 80
set hierarchy_skew_limit 100
set levels [concat top $lanes]

# clock arrival at every flop, from the top's clk_core pin, by clock and level
set pin_arrival [get_property [get_ports clk_core] arrival_max_rise]
set arrivals {}
set divider_arrivals {}
set branch_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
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

# each branch alone, for the record
puts $out "\n$mode $corner branches (count, mean and spread of arrival)"
foreach branch [lsort [dict keys $branch_arrivals]] {
  set values [dict get $branch_arrivals $branch]
  puts $out [format "%-24s %6d %8.1f %8.1f" $branch [llength $values] [mean $values] [spread $values]]
}

close $out
if {[llength $faults]} {
  puts "clock tree figures $mode $corner: FAIL, [llength $faults] faults"
  exit 1
}
puts "clock tree figures $mode $corner: PASS"
