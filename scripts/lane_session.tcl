source $::env(FLOW_DIR)/common.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

# a missing or empty input ends the session, since nothing after it could be trusted
foreach name {LANE_NETLIST LANE_SPEF FLAT_SDC} {
  set file $::env($name)
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL missing input $name ($file)"
    exit 1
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

# the lane's final netlist with its parasitics and its own constraints
load_platform $corner
quiet_read "lane netlist" {read_verilog $::env(LANE_NETLIST)}
quiet_read "link" {link_design prstx_lane}
quiet_read "lane parasitics" {read_spef $::env(LANE_SPEF)}
set ::clock_tree_built 1
quiet_read "constraints $::env(FLAT_SDC)" {read_sdc $::env(FLAT_SDC)}
