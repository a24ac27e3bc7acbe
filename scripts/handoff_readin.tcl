set level $::env(LEVEL)
set handoff_instance u_$level
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_SET)
set constraints $::env(HANDOFF_SDC)
set report_file $::env(REPORT)
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "fault: $text"
}

# messages of a step, kept so that a warning fails the test
proc quietly {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} error]
  set messages [utl::redirectStringEnd]
  if {$failed} {
    append messages "\nERROR $error"
  }
  return $messages
}

# the handed-over files and nothing else of the block, the kit's technology LEF for the layers
set expected [dict get [list func ${level}_ scan_shift ${level}_scan_shift_] $mode]$corner
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach step [list \
  [list read_lef $handoff/$level.lef] \
  [list read_liberty $handoff/$expected.lib] \
  [list read_verilog $::env(WRAPPER)] \
  [list link_design ${level}_wrapper] \
  [list read_sdc $constraints]] {
  set messages [quietly $step]
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      fault "[lindex $step 0]: $line"
    }
  }
}
if {[catch {get_cells -quiet $handoff_instance} block] || [llength $block] == 0} {
  set report [open $report_file w]
  puts $report "FAIL: the wrapper has no linked $level\n[join $faults \n]"
  close $report
  exit 1
}

# the view's corner is the one asked for
set library [get_name [get_property [get_lib_cells */$level] library]]
if {$library ne $expected} {
  fault "the Liberty's library is $library, not $expected"
}

# the LEF, the Liberty and the wrapper have the same pins
set lef_pins {}
foreach term [[[ord::get_db] findMaster $level] getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$term getName]
  }
}
set liberty_pins [lmap pin [get_pins -of_objects [get_cells $handoff_instance]] {get_name $pin}]
set wrapper_ports [lmap port [get_ports *] {get_name $port}]
foreach {name list} [list LEF $lef_pins wrapper $wrapper_ports] {
  foreach pin [lsort $list] {
    if {$pin ni $liberty_pins} {
      fault "$name pin $pin is not in the Liberty"
    }
  }
  foreach pin [lsort $liberty_pins] {
    if {$pin ni $list} {
      fault "Liberty pin $pin is not in the $name"
    }
  }
}

# clocks, and those that each clock pin carries
set pin_clocks [dict get {
  prstx {
    func {clk_core {u_prstx.clk_core u_prstx.clk_div4} pclk pclk}
    scan_shift {clk_core u_prstx.clk_core pclk {}}
  }
  prstx_lane {
    func {clk_core {u_prstx_lane.clk_core u_prstx_lane.clk_div4}}
    scan_shift {clk_core clk_core}
  }
} $level $mode]
dict for {pin expected} $pin_clocks {
  set clocks [lsort [lmap clock [get_property [get_pins $handoff_instance/$pin] clocks] {get_name $clock}]]
  if {$clocks ne $expected} {
    fault "pin $handoff_instance/$pin has the clocks {$clocks}, not {$expected}"
  }
}
if {$mode eq "func" && [llength [get_clocks -quiet clk_div4]] == 0} {
  fault "clock clk_div4 of the sender is missing"
}
# every check of the constraints but that of pins with several clocks, since the block's clock pin carries the
# clk_core and clk_div4 branches by design, which the clock check above holds to exactly those two
set setup_report [quietly {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks}]
foreach line [split $setup_report \n] {
  if {[string trim $line] ne ""} {
    fault "check_setup: [string trim $line]"
  }
}

# the specification's budgets: ports, direction, clock, budget in ps, setup and hold edges of the check, none for
# the asynchronous resets of the top, which are bounded to one period
set budgets [dict get {
  prstx {
    func {
      {s*_axis_tdata* s*_axis_tvalid}                           in  clk_div4 1700   3764 0
      {s*_axis_tready}                                          out clk_div4 1700   3764 0
      {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}  in  pclk     3500  10000 0
      {apb_prdata* apb_pready apb_pslverr}                      out pclk     3500  10000 0
      {fb_data* fb_valid prs_occasion}                          in  clk_div4 1900   3764 0
      {sync_in}                                                 in  clk_core  400    941 0
      {dac_data* dac_valid}                                     out clk_core  380    941 0
      {scan_in*}                                                in  clk_core  470.5  941 0
      {rst_n}                                                   in  clk_core  941     {} {}
      {presetn}                                                 in  pclk    10000     {} {}
    }
    scan_shift {
      {s*_axis_tdata* s*_axis_tvalid apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* fb_data* fb_valid
       prs_occasion sync_in scan_in*}                           in  clk_core 4000  10000 0
      {presetn}                                                 in  clk_core 4000  10000 {}
      {s*_axis_tready apb_prdata* apb_pready apb_pslverr dac_data* dac_valid scan_out*}
                                                                out clk_core 4000  10000 0
    }
  }
  prstx_lane {
    func {
      {in_data* in_valid}                                       in  clk_div4 1882   3764 0
      {run cfg_gain* upd_* sync_in rst_n scan_in*}              in  clk_core  470.5  941 0
      {out_data* out_valid}                                     out clk_core  470.5  941 0
    }
    scan_shift {
      {in_data* in_valid run cfg_gain* upd_* sync_in rst_n scan_in*}
                                                                in  clk_core 4000  10000 0
      {out_data* out_valid scan_out*}                           out clk_core 4000  10000 0
    }
  }
} $level $mode]
# clocks, static test controls, and scan_out, which carries nothing in functional mode; in scan shift the top's
# rst_n, whose synchronizer is held released
set untimed [dict get {
  prstx {func {clk_core pclk scan_mode scan_en scan_out*} scan_shift {clk_core pclk scan_mode scan_en rst_n}}
  prstx_lane {func {clk_core scan_mode scan_en scan_out*} scan_shift {clk_core scan_mode scan_en}}
} $level $mode]
set port_slacks [open [file rootname $report_file].ports w]

# edges of a checked path, launch and capture, from its full report
proc path_edges {direction port delay} {
  set text [quietly [list report_checks -$direction [get_ports $port] -path_delay $delay -format full -digits 1]]
  set edges {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
      lappend edges $time
    }
  }
  return $edges
}

set covered {}
set rows {}
foreach {patterns direction clock budget setup_edge hold_edge} $budgets {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fault "no port matches $patterns"
    continue
  }
  set worst [dict create max {} min {}]
  set best {}
  set delays [expr {$hold_edge eq "" ? {max} : {max min}}]
  foreach port $ports {
    set name [get_name $port]
    lappend covered $name
    foreach delay $delays {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -[expr {$direction eq "in" ? "from" : "to"}] $port -path_delay $delay]
      if {[llength $ends] == 0} {
        fault "$name has no $check path"
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      puts $port_slacks [format "%s\t%s\t%.2f" $name $check $slack]
      if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
        dict set worst $delay [list $slack $name]
      }
      if {$delay eq "max" && ($best eq "" || $slack > $best)} {
        set best $slack
      }
      if {$slack < 0} {
        fault [format "%s misses its %s budget by %.1f ps" $name $check [expr {-$slack}]]
      }
    }
  }

  # the first port of the group shows the edges on which the budget is checked
  set first [get_name [lindex $ports 0]]
  set relation {}
  if {$setup_edge ne ""} {
    set side [expr {$direction eq "in" ? "from" : "to"}]
    foreach delay $delays expected [lrange [list $setup_edge $hold_edge] 0 [llength $delays]-1] {
      set edges [path_edges $side $first $delay]
      if {[llength $edges] != 2} {
        fault "$first: no launch and capture edge in the $delay report"
        continue
      }
      set gap [expr {[lindex $edges 1] - [lindex $edges 0]}]
      lappend relation [format %.0f $gap]
      if {abs($gap - $expected) > 0.5} {
        fault "$first: $delay check is $gap ps after launch, not $expected"
      }
    }
  }
  lappend rows [list $patterns $direction $clock $budget [llength $ports] [join $relation /] \
    [lindex [dict get $worst max] 0] $best [lindex [dict get $worst min] 0] \
    [lindex [dict get $worst max] 1] [lindex [dict get $worst min] 1]]
}

close $port_slacks

# every pin of the block is timed or listed as untimed
foreach pin $liberty_pins {
  set listed [expr {$pin in $covered}]
  foreach pattern $untimed {
    if {[string match $pattern $pin]} {
      set listed 1
    }
  }
  if {!$listed} {
    fault "port $pin has no budget"
  }
}

# report
set report [open $report_file w]
puts $report "mode $mode, corner $corner, views $handoff, constraints $constraints"
upvar #0 ${level}_clock_arrival arrivals
if {[info exists arrivals] && [dict exists $arrivals $mode $corner]} {
  puts $report "clock arrival at the port registers: [dict get $arrivals $mode $corner]"
}
proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
puts $report [format "%-56s %-3s %-8s %7s %5s %10s %9s %9s %9s  %s" ports dir clock budget bits edges setup "" hold \
  "worst setup / hold"]
puts $report [format "%-56s %-3s %-8s %7s %5s %10s %9s %9s %9s" "" "" "" "" "" "" worst best worst]
foreach row $rows {
  lassign $row patterns direction clock budget count relation setup best hold setup_port hold_port
  puts $report [format "%-56s %-3s %-8s %7s %5d %10s %9s %9s %9s  %s" $patterns $direction $clock $budget $count \
    $relation [figure $setup] [figure $best] [figure $hold] "$setup_port / $hold_port"]
}
foreach text $faults {
  puts $report "fault: $text"
}
puts $report [expr {[llength $faults] ? "FAIL: [llength $faults] faults" : "PASS"}]
close $report
puts [expr {[llength $faults] ? "handoff read-in $mode $corner: FAIL, [llength $faults] faults" : "handoff read-in $mode $corner: PASS"}]
exit [expr {[llength $faults] > 0}]
