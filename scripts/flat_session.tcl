source $::env(FLOW_DIR)/common.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
source [file join [file dirname [info script]] session_common.tcl]
require_inputs {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF FLAT_SDC}

# the lane's own Liberty view is left out, so the lane links to its netlist
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lib [corner_libraries $corner] {
  if {![string match *prstx_lane* [file tail $lib]]} {
    read_liberty $lib
  }
}
quiet_read "lane netlist" {read_verilog $::env(LANE_NETLIST)}
quiet_read "top netlist" {read_verilog $::env(TOP_NETLIST)}
quiet_read "link" {link_design -hier prstx}
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    fault "$lane is not linked to the lane netlist"
  }
}

# parasitics: the top's once, the lane's once for each instance
quiet_read "top parasitics" {read_spef $::env(TOP_SPEF)}
foreach lane $lanes {
  quiet_read "$lane parasitics" [list read_spef -path $lane $::env(LANE_SPEF)]
}

# clock-path slew limits of the constraints are noted on their way through
set clock_slew_limits {}
rename set_max_transition set_max_transition_as_given
proc set_max_transition {args} {
  global clock_slew_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    foreach object [lindex $args end] {
      if {[catch {get_name $object} pattern]} {
        set pattern $object
      }
      foreach clock [get_clocks -quiet $pattern] {
        dict set clock_slew_limits [get_name $clock] $value
      }
    }
  }
  uplevel 1 [list set_max_transition_as_given {*}$args]
}

set ::clock_tree_built 1
quiet_read "constraints $::env(FLAT_SDC)" {read_sdc $::env(FLAT_SDC)}

# what the top's constraints alone give the lanes' registers
proc register_clocks {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_lane[0-9])/} $name -> lane] ? $lane : "top"}]
    if {[is_spare $name]} {
      dict incr found [list $level spare]
      continue
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    dict incr found [list $level [expr {[llength $clocks] ? [join $clocks +] : "none"}]]
  }
  return $found
}
set binding {}
dict for {key count} [register_clocks] {
  lassign $key level clocks
  if {$level ne "top" && $clocks ne "spare"} {
    lappend binding "top constraints alone: $level has $count register clock pins on $clocks"
    puts [lindex $binding end]
  }
}

# lane clocks: the top's constraints stop at the lane pins, so each lane's root gates get the
# generated clocks of the lane's own constraints, named after the instance, from the top's pin
set lane_branches [dict get {
  func {
    free {clk_core_free -combinational 28.3}
    core {clk_core_gated -combinational 28.3}
    div2 {clk_div2 {-edges {1 2 5}} 56.5}
    div4 {clk_div4 {-edges {1 2 9}} 113.0}
  }
  scan_shift {
    free {clk_core_free -combinational 300}
    core {clk_core_gated -combinational 300}
    div2 {clk_core_div2 -combinational 300}
    div4 {clk_core_div4 -combinational 300}
  }
} $mode]
foreach lane $lanes {
  dict for {branch setting} $lane_branches {
    lassign $setting name edges setup
    set gate [get_pins -quiet $lane/u_clocks.u_gate_$branch.u_icg/GCLK]
    if {[llength $gate] != 1} {
      fault "$lane has no root gate for its $branch branch"
      continue
    }
    create_generated_clock -name ${name}_$lane -source [get_ports clk_core] -master_clock clk_core {*}$edges $gate
    set_clock_uncertainty -setup $setup [get_clocks ${name}_$lane]
    set_clock_uncertainty -hold 8 [get_clocks ${name}_$lane]
    set_propagated_clock [get_clocks ${name}_$lane]
  }
}

# every register of both levels has exactly one clock now
dict for {key count} [register_clocks] {
  lassign $key level clocks
  puts "register clock pins: $level $count on $clocks"
  if {$clocks eq "spare"} {
    continue
  }
  if {$clocks eq "none" || [string match *+* $clocks]} {
    fault "$count register clock pins of $level on $clocks"
  }
}
