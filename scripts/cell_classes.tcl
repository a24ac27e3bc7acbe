source $::env(FLOW_DIR)/common.tcl

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build/final.def"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/$level.v"}]
foreach file [list $layout $netlist] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL missing input $file"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# instance names of the synthesized netlist
set synthesized {}
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master name]
      && $master ni {module input output inout wire assign}} {
    dict set synthesized $name $master
  }
}
close $stream
if {[dict size $synthesized] == 0} {
  puts "FAIL no instance read from $netlist"
  exit 1
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# pins that a buffer's output reaches through further buffers
proc buffer_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [output_iterm $current]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend loads port/[$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load] && ![[$load getMaster] isSequential]} {
        lappend pending $load
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# the cell that drives a buffer's input, through further buffers
proc buffer_source {inst} {
  set current $inst
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [net_driver [[input_iterm $current] getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    set current [$driver getInst]
    if {![is_buffer $current]} {
      return $current
    }
  }
  return NULL
}

# the clock gate or port behind a clock pin, past the tree's buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0 ? "none" : "port"}]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[input_iterm $inst] getNet]
  }
  return none
}

proc is_clock_root {name} {
  global clock_root_pattern
  foreach pattern $clock_root_pattern {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# branch root gate above a clock source, for sources that are gates of synthesis
proc clock_branch {source} {
  global block
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[is_clock_root $source]} {
      return $source
    }
    set inst [$block findInst $source]
    if {$inst eq "NULL"} {
      return $source
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      return $source
    }
    set source [clock_source $clock]
  }
  return $source
}

proc clock_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return none
  }
  return [clock_source $clock]
}

# a load pin that only the scan shift mode times
proc is_shift_load {load} {
  if {[string match port/* $load]} {
    return [string match port/scan_out* $load]
  }
  set inst [$load getInst]
  set pin [[$load getMTerm] getName]
  set name [$inst getName]
  return [expr {$pin eq "SI" || [string match scan_lockup_* $name] || [string match scan_gate_* $name]
    || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])}]
}

# the class of a cell that synthesis did not make, by the name that its step gave it
set name_classes {
  {^clock_balance}             {clock tree} balance
  {^clk_core_port_buffer}      {clock tree} {port root buffer}
  {^clkbuf_}                   {clock tree} tree
  {^clkload}                   {clock tree} {dummy load}
  {^input[0-9]+$}              ports input
  {^output[0-9]+$}             ports output
  {^hold[0-9]+$}               hold repair
  {^eco_hold}                  hold {eco delay}
  {^load_slew[0-9]+$}          repair {slew and load}
  {^max_length[0-9]+$}         repair {wire length}
  {^max_cap[0-9]+$}            repair capacitance
  {^fanout[0-9]+$}             repair fanout
  {^(rebuffer|split)[0-9]+$}   repair rebuffering
  {^(clone|gate_clone)[0-9]+$} repair {cloned gates}
  {^remap[0-9]+$}              repair {rebuilt logic}
  {^scan_lockup_}              scan {lockup latches}
  {^scan_gate_}                scan {lane scan-input gates}
  {^eco_cell_}                 eco {functional change}
}

set counts {}
proc count {class detail {amount 1}} {
  global counts
  dict update counts $class details {
    dict incr details $detail $amount
  }
}

set present {}
set unclassified {}
set hold_buffers {}
set tree_buffers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {[[$inst getMaster] isBlock]} {
    count blocks $master
    continue
  }
  if {[string match TAPCELL* $master]} {
    count physical taps
    continue
  }
  if {[string match DECAP* $master]} {
    count physical decap
    continue
  }
  if {[string match FILLER* $master]} {
    count physical fill
    continue
  }
  if {[string match ${spare_prefix}* $name]} {
    if {[string match TIE* $master]} {
      count spares {tie cells}
    } elseif {[regexp $spare_register_masters $master]} {
      count spares flops
    } elseif {[string match ICG* $master]} {
      count spares {clock gates}
    } else {
      count spares gates
    }
    continue
  }
  if {[dict exists $synthesized $name]} {
    count synthesized kept
    continue
  }
  if {[string match TIE* $master]} {
    count ties added
    continue
  }
  set matched 0
  foreach {pattern class detail} $name_classes {
    if {[regexp $pattern $name]} {
      set matched 1
      if {$class eq "hold" && $detail eq "repair"} {
        lappend hold_buffers $inst
      } elseif {$detail eq "tree"} {
        lappend tree_buffers $inst
      } else {
        count $class $detail
      }
      break
    }
  }
  if {!$matched} {
    lappend unclassified "$name ($master)"
  }
}

# synthesized cells that the layout took out
dict for {name master} $synthesized {
  if {![dict exists $present $name]} {
    if {[string match TIE* $master]} {
      count removed ties
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      count removed {buffers and inverters}
    } else {
      count removed {logic rebuilt}
    }
  }
}

# tree buffers by the gate that their tree starts from
foreach inst $tree_buffers {
  set source [clock_source [input_iterm $inst]]
  if {[string match clk_core_port_buffer* $source] || $source eq "port"} {
    count {clock tree} {port net tree}
  } elseif {[is_clock_root $source]} {
    count {clock tree} {branch trees}
  } else {
    count {clock tree} {trees behind synthesis gates}
  }
}

# hold buffers by the paths that they lie on, and those of shift paths by the clocks at both ends
set shift_pairs {}
foreach inst $hold_buffers {
  set loads [buffer_loads $inst]
  set shift 0
  set other 0
  set sram 0
  set lane 0
  foreach load $loads {
    if {[is_shift_load $load]} {
      incr shift
    } else {
      incr other
      if {![string match port/* $load] && [[[$load getInst] getMaster] isBlock]} {
        if {[lsearch -exact $lane_masters [[[$load getInst] getMaster] getName]] >= 0} {
          incr lane
        } else {
          incr sram
        }
      }
    }
  }
  if {$shift && !$other} {
    count hold {scan shift paths}
    set source [buffer_source $inst]
    set load [lindex $loads 0]
    if {$source eq "NULL" || [string match port/* $load]} {
      set pair "from or to a port"
    } else {
      set launch [clock_of $source]
      set capture [clock_of [$load getInst]]
      if {$capture eq "none"} {
        set pair "into a lane's scan input"
      } elseif {$launch eq $capture} {
        set pair "one clock net"
      } elseif {[clock_branch $launch] eq [clock_branch $capture]} {
        set pair "one branch, across its synthesis gates"
      } else {
        set pair "between branches"
      }
    }
    dict incr shift_pairs $pair
  } elseif {$shift} {
    count hold {scan shift and functional paths}
  } elseif {$sram} {
    count hold {functional paths into SRAM pins}
  } elseif {$lane} {
    count hold {functional paths into lane pins}
  } elseif {$other} {
    count hold {functional paths}
  } else {
    count hold {no load}
  }
}

# report
puts "layout $layout"
puts "netlist $netlist ([dict size $synthesized] instances)"
puts [format "%-16s %-40s %7s" class detail cells]
set placed 0
set added 0
set spares 0
foreach class {synthesized {clock tree} ports hold repair scan ties eco spares removed physical blocks} {
  if {![dict exists $counts $class]} {
    continue
  }
  set total 0
  dict for {detail amount} [dict get $counts $class] {
    puts [format "%-16s %-40s %7d" $class $detail $amount]
    incr total $amount
  }
  if {$class ni {physical blocks removed}} {
    incr placed $total
    if {$class eq "spares"} {
      set spares $total
    } elseif {$class ne "synthesized"} {
      incr added $total
    }
  }
}
puts ""
puts "hold buffers on scan shift paths, by the clocks at their ends"
dict for {pair amount} $shift_pairs {
  puts [format "  %-40s %7d" $pair $amount]
}
puts ""
set removed 0
if {[dict exists $counts removed]} {
  foreach amount [dict values [dict get $counts removed]] {
    incr removed $amount
  }
}
puts "added cells $added and spare cells $spares, synthesized cells taken out $removed"
puts "standard cells, taps and fill aside, $placed, of which spare cells $spares, [expr {$placed - $spares}] without them"
if {[llength $unclassified]} {
  puts "FAIL [llength $unclassified] cells of no class: [join [lrange $unclassified 0 9] {, }]"
  exit 1
}
