set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

# spare cells of either level are unclocked and unused by design, and the clock and register figures leave them out
proc is_spare {name} {
  global spare_prefix
  return [regexp "^(u_lane\[0-9\]/)?$spare_prefix" $name]
}

# a missing or empty input ends the session, since nothing after it could be trusted
proc require_inputs {names} {
  foreach name $names {
    set file $::env($name)
    if {![file isfile $file] || [file size $file] == 0} {
      puts "FAIL missing input $name ($file)"
      exit 1
    }
  }
}

# every message of a read is kept, and any warning or error of it is a fault
proc quiet_read {what script} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $script} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    fault "$what: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      fault "$what: $line"
    }
  }
  return $log
}
