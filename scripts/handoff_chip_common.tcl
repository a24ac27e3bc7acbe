set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "fault: $text"
}

# messages of a step, kept so that a warning fails the test
proc quietly {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $script} error]
  set messages [utl::redirectStringEnd]
  if {$failed} {
    append messages "\nERROR $error"
  }
  return $messages
}

# the kit's cells of the neighbour, the block's LEF and Liberty as handed over, then the chip and its constraints;
# a warning or error of any read is a fault
proc read_chip {platform corner lef liberty after} {
  set steps [list [list read_lef $platform/lef/asap7_tech_1x_201209.lef] \
    [list read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]]
  foreach group {SEQ_RVT_${corner}_nldm_220123.lib INVBUF_RVT_${corner}_nldm_220122.lib.gz
                 SIMPLE_RVT_${corner}_nldm_211120.lib.gz} {
    lappend steps [list read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]]
  }
  lappend steps [list read_lef $lef] [list read_liberty $liberty] {*}$after
  # the kit's Liberty has timing groups on output pins, which the reader warns of at every read
  suppress_message STA 1212
  foreach step $steps {
    set messages [quietly $step]
    puts -nonewline $messages
    foreach line [split $messages \n] {
      if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        fault "[lindex $step 0] [file tail [lindex $step end]]: $line"
      }
    }
  }
}

# the block's library is the one asked for, and the LEF and the Liberty have the same pins; returns the pins
proc view_pins {block library} {
  set loaded [get_name [get_property [lindex [get_lib_cells */prstx] 0] library]]
  if {$loaded ne $library} {
    fault "the Liberty's library is $loaded, not $library"
  }
  set lef_pins {}
  foreach term [[[ord::get_db] findMaster prstx] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$term getName]
    }
  }
  set liberty_pins [lmap pin [get_pins -of_objects [get_cells $block]] {get_name $pin}]
  foreach pin [lsort $lef_pins] {
    if {$pin ni $liberty_pins} {
      fault "LEF pin $pin is not in the Liberty"
    }
  }
  foreach pin [lsort $liberty_pins] {
    if {$pin ni $lef_pins} {
      fault "Liberty pin $pin is not in the LEF"
    }
  }
  return $liberty_pins
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# every check of the constraints but that of pins with several clocks, unless the caller asks for it
proc check_constraints {{extra {}}} {
  set setup_report [quietly [list check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops \
    -generated_clocks {*}$extra]]
  foreach line [split $setup_report \n] {
    if {[string trim $line] ne ""} {
      fault "check_setup: [string trim $line]"
    }
  }
}

# the path report of one check through one block pin, taken apart: the launch and capture edges, the clock arrival
# at the launching register, the arrival at the block pin and at the end, the register's own check, and the slack
proc path_figures {pin direction delay} {
  set side [expr {$direction eq "in" ? "-to" : "-through"}]
  set text [quietly [list report_checks $side [get_pins $pin] -path_delay $delay -format full -digits 2]]
  set worst {}
  foreach section [split [regsub -all {Startpoint:} $text "\x01"] "\x01"] {
    set figures [section_figures $section $pin]
    if {[dict get $figures slack] ne "" && (![llength $worst] || [dict get $figures slack] < [dict get $worst slack])} {
      set worst $figures
    }
  }
  return [expr {[llength $worst] ? $worst : [dict create edges {} launch_clock {} pin {} end {} check 0 slack {} \
    pins {}]}]
}

# one path of a report, which holds a path of each path group, with the pins of its data path
proc section_figures {text pin} {
  set figures [dict create edges {} launch_clock {} pin {} end {} check 0 slack {} pins {}]
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> step time]} {
      dict lappend figures edges $time
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock network delay} $line -> step time]} {
      if {[dict get $figures launch_clock] eq "" && [llength [dict get $figures edges]] == 1} {
        dict set figures launch_clock $time
      }
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> step time name]} {
      if {[dict get $figures end] eq ""} {
        dict lappend figures pins $name
      }
      if {$name eq $pin} {
        dict set figures pin $time
      }
    } elseif {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time] && [dict get $figures end] eq ""} {
      dict set figures end $time
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+library (setup|hold) time} $line -> step time]} {
      dict set figures check $step
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
      dict set figures slack $slack
    }
  }
  return $figures
}

# a neighbour's path is judged twice: as built, and with the neighbour taking its whole budget from its register's
# clock, which is what the block's budget promises it
proc budget_slack {figures direction delay budget} {
  set slack [dict get $figures slack]
  if {$direction eq "in"} {
    set used [expr {[dict get $figures pin] - [dict get $figures launch_clock]}]
  } else {
    set used [expr {[dict get $figures end] - [dict get $figures pin] - [dict get $figures check]}]
  }
  return [expr {$delay eq "max" ? $slack - ($budget - $used) : $slack - $used}]
}

# one group of a block's pins: setup and, where a hold edge is given, hold on every pin, with the edges of each
# check after launch, the budget of a neighbour's path, and a partner pin that each path must pass where the
# group names one; returns the worst figures, and adds the pins to the covered list
proc time_group {block patterns direction source budget setup_edge hold_edge {partner {}}} {
  global covered
  set worst [dict create]
  set pins [get_pins -quiet [lmap pattern $patterns {string cat $block/ $pattern}]]
  if {[llength $pins] == 0} {
    fault "no pin of $block matches $patterns"
    return {}
  }
  set delays [expr {$hold_edge eq "" ? {max} : {max min}}]
  foreach pin [lmap object $pins {get_full_name $object}] {
    lappend covered $pin
    foreach delay $delays expected [lrange [list $setup_edge $hold_edge] 0 [llength $delays]-1] {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set figures [path_figures $pin $direction $delay]
      if {[dict get $figures slack] eq "" || [dict get $figures pin] eq ""} {
        fault "$pin has no $check path"
        continue
      }
      set slack [dict get $figures slack]
      set edges [dict get $figures edges]
      set gap [expr {[llength $edges] == 2 ? [lindex $edges 1] - [lindex $edges 0] : "none"}]
      if {$expected ne "-" && ($gap eq "none" || abs($gap - $expected) > 0.5)} {
        fault "$pin: $check check is $gap ps after launch, not $expected"
      }
      if {$partner ne ""} {
        set other [string map [list {*} [regsub {^.*\[([0-9]+)\]$} $pin {\1}]] $partner]
        if {$other ni [dict get $figures pins]} {
          fault "the $check path of $pin does not pass $other"
        }
      }
      if {$slack < 0} {
        fault [format "%s misses %s by %.1f ps" $pin $check [expr {-$slack}]]
      }
      set budget_figure $slack
      if {$source eq "neighbour"} {
        set budget_figure [budget_slack $figures $direction $delay $budget]
        if {$budget_figure < 0} {
          fault [format "%s misses its %s budget by %.1f ps" $pin $check [expr {-$budget_figure}]]
        }
      }
      if {![dict exists $worst ${delay}_gap] && $expected ne "-"} {
        dict set worst ${delay}_gap $gap
      }
      foreach {key value} [list $delay $slack ${delay}_budget $budget_figure] {
        if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
  }
  return [list $block $patterns $direction $source $budget [llength $pins] $worst]
}

# every pin of each block is timed or listed as untimed
proc check_untimed {blocks pins untimed} {
  global covered
  foreach block $blocks {
    foreach pin [lsort $pins] {
      set listed [expr {"$block/$pin" in $covered}]
      foreach pattern $untimed {
        if {[string match $pattern $pin]} {
          set listed 1
        }
      }
      if {!$listed} {
        fault "pin $block/$pin has no budget"
      }
    }
  }
}

proc figure {worst key} {
  return [expr {[dict exists $worst $key] ? [format %.1f [dict get $worst $key]] : "-"}]
}

# the table of groups, the faults and the verdict
proc write_report {report_file title rows} {
  global faults
  set report [open $report_file w]
  puts $report $title
  puts $report [format "%-9s %-56s %-3s %-9s %7s %5s %11s %9s %9s %9s %9s" block pins dir from budget bits edges \
    setup "" hold ""]
  puts $report [format "%-9s %-56s %-3s %-9s %7s %5s %11s %9s %9s %9s %9s" "" "" "" "" "" "" "" worst budget worst \
    budget]
  foreach row $rows {
    lassign $row block patterns direction source budget count worst
    set edges [join [lmap key {max_gap min_gap} {expr {[dict exists $worst $key] && [dict get $worst $key] ne "none" ? [format %.0f [dict get $worst $key]] : "-"}}] /]
    puts $report [format "%-9s %-56s %-3s %-9s %7s %5d %11s %9s %9s %9s %9s" $block $patterns $direction $source \
      $budget $count $edges [figure $worst max] [figure $worst max_budget] [figure $worst min] [figure $worst min_budget]]
  }
  foreach text $faults {
    puts $report "fault: $text"
  }
  puts $report [expr {[llength $faults] ? "FAIL: [llength $faults] faults" : "PASS"}]
  close $report
}
