source [file join [file dirname [info script]] flat_session.tcl]

# the lane's constraints are not read in the flat session, so their limit is taken from the text; the lane
# clocks made here are held to it and to the tightest limit of the top's constraints
set lane_limits {}
foreach file $::env(LANE_SDCS) {
  set stream [open $file]
  foreach text [split [read $stream] \n] {
    if {[regexp {^\s*set_max_transition\s} $text] && [string match *-clock_path* $text]
        && [regexp {\s([0-9.]+)\s} $text -> value]} {
      lappend lane_limits $value
    }
  }
  close $stream
}
set lane_limit [tcl::mathfunc::min {*}$lane_limits {*}[dict values $clock_slew_limits] Inf]

set out [open $::env(FLAT_REPORT) w]
if {$lane_limit == Inf} {
  set text "$mode $corner: no slew limit on clock paths (set_max_transition -clock_path) in $::env(FLAT_SDC) $::env(LANE_SDCS), so none is measured"
  puts $out $text
  puts $text
} else {
  # every pin of the clock network, from the root gates and muxes to the register clock pins
  set checked 0
  set over 0
  set worst {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && is_hierarchical == 0" *] {
    set limit {}
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $clock_slew_limits $name]} {
        lappend limit [dict get $clock_slew_limits $name]
      } elseif {[regexp {_u_lane[0-9]$} $name] && $lane_limit < Inf} {
        lappend limit $lane_limit
      }
    }
    if {![llength $limit]} {
      continue
    }
    set limit [tcl::mathfunc::min {*}$limit]
    set slew [get_property $pin slew_max]
    incr checked
    if {![llength $worst] || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
      set worst [list $slew $limit [get_full_name $pin]]
    }
    if {$slew > $limit} {
      incr over
      puts $out [format "over %s %.1f ps, limit %.1f ps" [get_full_name $pin] $slew $limit]
    }
  }
  set text [format "%s %s: %d clock pins checked, %d over their limit" $mode $corner $checked $over]
  if {[llength $worst]} {
    append text [format ", worst %s %.1f ps against %.1f ps" [lindex $worst 2] [lindex $worst 0] [lindex $worst 1]]
  }
  puts $out $text
  puts $text
  if {$over} {
    fault "$over clock pins over the clock-path slew limit"
  }
  if {!$checked} {
    fault "a clock-path slew limit is set, yet no clock pin was found under it"
  }
}

close $out
if {[llength $faults]} {
  puts "clock pin slew $mode $corner: FAIL, [llength $faults] faults"
  exit 1
}
puts "clock pin slew $mode $corner: PASS"
