# the top flat with its lanes, or the lane alone
set handoff_level $::env(LEVEL)
source [file join [file dirname [info script]] [expr {$handoff_level eq "prstx" ? "flat_session.tcl" : "lane_session.tcl"}]]

# the worst path of one check at a port, from its report: slack, the credit for the clock path that launch and
# capture share, and the uncertainty of the check
proc worst_path {port delay} {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  utl::redirectStringBegin
  report_checks $side [get_ports $port] -path_delay $delay -format full -digits 2
  set text [utl::redirectStringEnd]
  set worst {}
  foreach section [split [regsub -all {Startpoint:} $text "\x01"] "\x01"] {
    set slack ""
    set shared 0
    set uncertainty 0
    foreach line [split $section \n] {
      if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> step]} {
        set shared [expr {abs($step)}]
      } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> step]} {
        set uncertainty [expr {abs($step)}]
      } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
        set slack $value
      }
    }
    if {$slack ne "" && (![llength $worst] || $slack < [lindex $worst 0])} {
      set worst [list $slack $shared $uncertainty]
    }
  }
  return $worst
}

# the ports that the model times
set model {}
set source [open $::env(MODEL_SLACKS)]
foreach line [split [read $source] \n] {
  if {[llength $line] == 3} {
    dict set model [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
}
close $source
if {![dict size $model]} {
  fault "no port figures of the model in $::env(MODEL_SLACKS)"
}

# first pass, with the block's own constraints as they are: the flat figure of each port
if {$::env(FLAT_PASS) eq "driven"} {
  set sink [open $::env(FLAT_REPORT) w]
  dict for {port checks} $model {
    if {[llength [get_ports -quiet $port]] != 1} {
      fault "port $port of the model is not in the flat netlist"
      continue
    }
    foreach check [dict keys $checks] {
      set path [worst_path $port [dict get {setup max hold min} $check]]
      if {![llength $path]} {
        fault "$port has no $check path flat"
        continue
      }
      puts $sink [format "%s\t%s\t%.2f" $port $check [lindex $path 0]]
    }
  }
  close $sink
  exit [expr {[llength $faults] > 0}]
}

# second pass, without the driving cells, as the views were written: what the model leaves out, port by port
set driven {}
set source [open $::env(DRIVEN_SLACKS)]
foreach line [split [read $source] \n] {
  if {[llength $line] == 3} {
    dict set driven [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
}
close $source
source $::env(HANDOFF_SET)/${handoff_level}_clock_arrival.tcl
set handed_over [dict get [set ${handoff_level}_clock_arrival] $mode $corner]

# each port's budget clock in the hand-off constraints, and that clock's setup uncertainty there; the top's resets
# are bounded with the clock latency left out, which no model holds, so the read-in of the block alone judges them
set port_clocks [dict get {
  prstx {
    func {
      {s*_axis_tdata* s*_axis_tvalid s*_axis_tready} clk_div4_buf 113.0
      {fb_data* fb_valid prs_occasion} clk_div4_free 113.0
      {apb_*} pclk 300
      {sync_in scan_in*} clk_core_free 28.3
      {dac_data* dac_valid} clk_core_comb 28.3
    }
    scan_shift {
      {*} clk_core_free 300
    }
  }
  prstx_lane {
    func {
      {in_data* in_valid} clk_div4 113.0
      {run cfg_gain* upd_* sync_in rst_n scan_in*} clk_core_free 28.3
      {out_data* out_valid} clk_core_gated 28.3
    }
    scan_shift {
      {*} clk_core_free 300
    }
  }
} $handoff_level $mode]
set not_compared [dict get {prstx {func {rst_n presetn} scan_shift {}} prstx_lane {func {} scan_shift {}}} $handoff_level \
  $mode]

# the clock arrival averaging: the reference register's arrival, early and late, as the views' session measured it
# and as flat timing has it. the term is the choice of one register and the rounding of the arrival file, so a move
# beyond 1 ps means that the arrivals are not those of this corner and mode, and it counts at most 1 ps.
set moves {}
foreach {patterns clock uncertainty} $port_clocks {
  lassign [dict get $handed_over $clock] early late
  set reference [at_mean_arrival $clock]
  set moved 0
  if {[llength $reference] == 4} {
    utl::redirectStringBegin
    report_arrival [lindex $reference 3]
    set text [utl::redirectStringEnd]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> flat_early flat_late]} {
      fault "no rising arrival of $clock at [get_full_name [lindex $reference 3]]"
    } else {
      set moved [expr {max(abs($flat_early - $early), abs($flat_late - $late))}]
    }
  }
  if {$moved > 1.0} {
    fault [format "the arrival of %s at its reference register is %.1f ps away from the handed-over one" $clock $moved]
    set moved 1.0
  }
  dict set moves $clock $moved
}

set report [open $::env(FLAT_REPORT) w]
set folders {}
foreach name {TOP_NETLIST LANE_NETLIST} {
  if {[info exists ::env($name)]} {
    lappend folders [file dirname $::env($name)]
  }
}
puts $report "mode $mode, corner $corner, netlists and parasitics of [join $folders { and }], model $::env(MODEL_SLACKS)"
puts $report "port\tcheck\tflat\tmodel\tmodel - flat\ttolerance\tdriving cell\tshared clock path\tarrival moved\tuncertainty"
set groups {}
dict for {port checks} $model {
  if {$port in $not_compared} {
    continue
  }
  set clock ""
  foreach {patterns budget_clock uncertainty} $port_clocks {
    foreach pattern $patterns {
      if {$clock eq "" && [string match $pattern $port]} {
        set clock $budget_clock
        set model_uncertainty $uncertainty
      }
    }
  }
  if {$clock eq ""} {
    fault "port $port has no budget clock"
    continue
  }
  dict for {check model_slack} $checks {
    if {![dict exists $driven $port $check]} {
      fault "$port has no $check figure of the first pass"
      continue
    }
    set path [worst_path $port [dict get {setup max hold min} $check]]
    if {![llength $path]} {
      fault "$port has no $check path flat"
      continue
    }
    lassign $path undriven shared uncertainty
    set flat_slack [dict get $driven $port $check]
    set driver [expr {abs($flat_slack - $undriven)}]
    set uncertainty_term [expr {abs($uncertainty - ($check eq "setup" ? $model_uncertainty : 8))}]
    set moved [dict get $moves $clock]
    # 2 ps for the interpolation in the model's tables and the rounding of the reports to 0.01 ps
    set tolerance [expr {$driver + $shared + $moved + $uncertainty_term + 2.0}]
    set difference [expr {$model_slack - $flat_slack}]
    puts $report [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $port $check $flat_slack $model_slack \
      $difference $tolerance $driver $shared $moved $uncertainty_term]
    if {abs($difference) > $tolerance} {
      fault [format "%s %s: the model gives %.1f ps and flat timing %.1f ps, %.1f ps apart, over the tolerance of %.1f ps" \
        $port $check $model_slack $flat_slack $difference $tolerance]
    }
    set group "[regsub {\[[0-9]+\]$} $port {[*]}] $check"
    set row [expr {[dict exists $groups $group] ? [dict get $groups $group] : [list 0 1e9 -1e9 0 0]}]
    lassign $row count low high share widest
    dict set groups $group [list [incr count] [expr {min($low, $difference)}] [expr {max($high, $difference)}] \
      [expr {max($share, abs($difference) / $tolerance)}] [expr {max($widest, $tolerance)}]]
  }
}
puts $report "\ngroup\tports\tmodel - flat from\tto\tlargest share of the tolerance\tlargest tolerance"
dict for {group row} $groups {
  lassign $row count low high share widest
  puts $report [format "%s\t%d\t%.1f\t%.1f\t%.2f\t%.1f" $group $count $low $high $share $widest]
}
foreach port $not_compared {
  puts $report "$port: not compared, bounded with the clock latency left out, which the model cannot hold"
}
foreach text $faults {
  puts $report "FAIL $text"
}
puts $report [expr {[llength $faults] ? "FAIL: [llength $faults] faults" : "PASS"}]
close $report
puts [expr {[llength $faults] ? "model against flat $mode $corner: FAIL, [llength $faults] faults" : \
  "model against flat $mode $corner: PASS"}]
exit [expr {[llength $faults] > 0}]
