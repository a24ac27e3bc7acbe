source [file join [file dirname [info script]] flat_session.tcl]

set out [open $::env(FLAT_REPORT) w]
proc line {args} {
  global out
  puts $out [join $args \t]
  puts [join $args \t]
}

foreach text $binding {
  puts $out $text
}

# nets with a driver and no load carry no parasitics, so only loaded nets are held to annotation
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set missing {}
utl::redirectStringBegin
foreach word [split $annotation \n] {
  set name [string trim $word]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
utl::redirectStringEnd
foreach name $missing {
  fault "loaded net without parasitics at $name"
}
line annotation unannotated_loaded_nets [llength $missing]

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
}

# a search's path ends go stale at the next search, so their figures are taken at once
proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# worst slack by capture clock
foreach check {max min} {
  set kind [dict get {max setup min hold} $check]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst [worst_end [find_timing_paths -path_delay $check -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]]
    if {![llength $worst]} {
      line slack $mode $corner $kind $clock none - -
      continue
    }
    lassign $worst slack launch capture start end
    line slack $mode $corner $kind $clock [format %.1f $slack] $launch $start $end
    if {$slack < 0} {
      fault [format "%s slack %.1f ps on %s at %s" $kind $slack $clock $end]
    }
  }
}

# worst paths through each lane's boundary, by direction and capture clock
foreach check {max min} {
  set kind [dict get {max setup min hold} $check]
  foreach lane $lanes {
    foreach direction {input output} {
      set pins [get_pins -quiet $lane/* -filter "direction == $direction"]
      set by_clock {}
      foreach end [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -endpoint_path_count 1] {
        set capture [clock_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        if {![dict exists $by_clock $capture] || $slack < [lindex [dict get $by_clock $capture] 0]} {
          dict set by_clock $capture [list $slack [clock_name [get_property $end startpoint_clock]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
      if {![dict size $by_clock]} {
        line crossing $mode $corner $kind $lane $direction none - - - -
      }
      foreach capture [lsort [dict keys $by_clock]] {
        lassign [dict get $by_clock $capture] slack launch start end
        line crossing $mode $corner $kind $lane $direction [format %.1f $slack] $launch $capture $start $end
      }
    }
  }
}

# endpoints that no clock or exception reaches; in func the timer launches nothing from the lockup latches,
# so the scan data inputs behind them are only listed here and are timed in scan_shift
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [utl::redirectStringEnd]
set scan_inputs {}
set others {}
set listing 0
foreach text [split $unconstrained_report \n] {
  if {[string match *unconstrained\ endpoint* $text]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $text -> name]} {
    if {$mode eq "func" && [string match */SI $name]} {
      lappend scan_inputs $name
    } else {
      lappend others $name
    }
  } else {
    set listing 0
  }
}
if {[regexp {There (?:are|is) ([0-9]+) unconstrained} $unconstrained_report -> count]
    && $count != [llength $others] + [llength $scan_inputs]} {
  fault "the list of $count unconstrained endpoints could not be read"
}
line unconstrained $mode $corner [llength $others] scan_inputs [llength $scan_inputs]
foreach name $others {
  puts $out "unconstrained\t$name"
}
foreach name $scan_inputs {
  puts $out "scan input\t$name"
}
if {[llength $others]} {
  fault "[llength $others] unconstrained endpoints, the first [lindex $others 0]"
}

close $out
if {[llength $faults]} {
  puts "flat timing $mode $corner: FAIL, [llength $faults] faults"
  exit 1
}
puts "flat timing $mode $corner: PASS"
