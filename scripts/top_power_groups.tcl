source [file join [file dirname [info script]] power_session.tcl]
source $::env(FLOW_DIR)/settings/prstx.tcl
set out_dir $::env(OUT_DIR)

# the walks along data paths recurse once a cell, deeper than the default limit on the longest cones
interp recursionlimit {} 100000

# instance names of the synthesized netlist
set synthesized {}
set stream [open $::env(SYNTH_NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master name]
      && $master ni {module input output inout wire assign}} {
    dict set synthesized $name $master
  }
}
close $stream
if {[dict size $synthesized] == 0} {
  puts "FAIL no instance read from $::env(SYNTH_NETLIST)"
  exit 1
}

# names that the layout steps give their cells, as in the cell class report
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
}

# leaf cells of the top, lanes and SRAMs apart
set cells {}
set kinds {}
set macros {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {$master in $lane_masters} {
    dict set macros $name lane
  } elseif {[string match fakeram* $master]} {
    dict set macros $name sram
  } else {
    dict set cells $name $inst
    dict set kinds $name [cell_kind $inst]
  }
}

# leaf pins and ports on a net, loads or drivers
proc net_ends {net want_driver} {
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_top_level_port]} {
      set drives [expr {[get_property $other direction] eq "input"}]
    } elseif {[$other is_leaf]} {
      set drives [$other is_driver]
    } else {
      continue
    }
    if {$drives == $want_driver} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

proc net_pins {pin want_driver} {
  return [net_ends [$pin net] $want_driver]
}

# branch roots from the clock settings
set roots {}
dict for {branch gate} [dict get $clock_balance gates] {
  dict set roots $gate $branch
}
dict set roots [lindex [dict get $clock_balance mux] 0] pclk_muxed

# clock trees, breadth first from the clk_core port and from each root; each cell on a tree, and each register
# that a tree clocks, keeps its branch, the synthesis gate above it if any, and the tree cell that drives it
set branch_of {}
set tree_cells {}
set gated_by {}
set clock_driver {}
set clocked_macros {}
proc walk_tree {net driver branch} {
  global kinds roots branch_of tree_cells clocked_macros macros gated_by clock_driver
  set pending [list [list $net $driver ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net driver gate
    foreach load [net_ends $net 0] {
      if {[$load is_top_level_port]} {
        continue
      }
      set name [get_full_name [$load instance]]
      if {[dict exists $macros $name]} {
        if {[get_property $load is_clock]} {
          dict set clocked_macros $name $branch
        }
        continue
      }
      if {[dict exists $roots $name]} {
        dict set clock_driver $name $driver
        continue
      }
      set kind [dict get $kinds $name]
      if {$kind in {buffer gate}} {
        dict set branch_of $name $branch
        dict set tree_cells $name {}
        dict set gated_by $name $gate
        dict set clock_driver $name $driver
        set next_gate [expr {$kind eq "gate" ? $name : $gate}]
        foreach pin [output_pins [$load instance]] {
          lappend pending [list [$pin net] $name $next_gate]
        }
      } elseif {$kind eq "register" && [get_property $load is_clock]} {
        dict set branch_of $name $branch
        dict set gated_by $name $gate
        dict set clock_driver $name $driver
      } else {
        puts "Warning: [get_full_name $load] takes the clock of $branch as data"
      }
    }
  }
}

walk_tree [get_nets clk_core] clk_core {clk_core port}
dict for {root branch} $roots {
  dict set branch_of $root $branch
  dict set tree_cells $root {}
  foreach pin [output_pins [dict get $cells $root]] {
    walk_tree [$pin net] $root $branch
  }
}

# port tree cells by what they reach: the lanes' clock pins, the branch roots or both
proc port_reach {name} {
  global cells roots macros reach_memo
  if {[info exists reach_memo($name)]} {
    return $reach_memo($name)
  }
  set reach {}
  foreach pin [output_pins [dict get $cells $name]] {
    foreach load [net_pins $pin 0] {
      if {[$load is_top_level_port]} {
        continue
      }
      set load_name [get_full_name [$load instance]]
      if {[dict exists $macros $load_name]} {
        lappend reach lanes
      } elseif {[dict exists $roots $load_name]} {
        lappend reach roots
      } else {
        lappend reach {*}[port_reach $load_name]
      }
    }
  }
  set reach_memo($name) [lsort -unique $reach]
  return $reach_memo($name)
}

dict for {name branch} $branch_of {
  if {$branch eq "clk_core port"} {
    switch [join [port_reach $name] +] {
      lanes {dict set branch_of $name {clk_core port, to lanes}}
      roots {dict set branch_of $name {clk_core port, to roots}}
      default {dict set branch_of $name {clk_core port, shared}}
    }
  }
}

# branch of a register, gate, macro or port at the end of a data path, as a list of one
proc end_branch {pin} {
  global branch_of macros clocked_macros kinds roots
  if {[$pin is_top_level_port]} {
    return [list ports]
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $macros $name]} {
    if {[dict get $macros $name] eq "lane"} {
      return [list lanes]
    }
    return [list [expr {[dict exists $clocked_macros $name] ? [dict get $clocked_macros $name] : "unclocked"}]]
  }
  if {[dict exists $roots $name]} {
    return [list {root gates}]
  }
  if {[dict get $kinds $name] in {register gate}} {
    return [list [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "unclocked"}]]
  }
  return {}
}

# branches of the registers that a cell feeds, and of those that drive it
proc capture_set {name} {
  global cells capture_memo
  if {[info exists capture_memo($name)]} {
    return $capture_memo($name)
  }
  set capture_memo($name) {}
  set found {}
  foreach pin [output_pins [dict get $cells $name]] {
    foreach load [net_pins $pin 0] {
      set branch [end_branch $load]
      if {![llength $branch]} {
        set branch [capture_set [get_full_name [$load instance]]]
      }
      lappend found {*}$branch
    }
  }
  set capture_memo($name) [lsort -unique $found]
  return $capture_memo($name)
}

proc launch_set {name} {
  global cells launch_memo
  if {[info exists launch_memo($name)]} {
    return $launch_memo($name)
  }
  set launch_memo($name) {}
  set found {}
  foreach pin [input_pins [dict get $cells $name]] {
    foreach driver [net_pins $pin 1] {
      set branch [end_branch $driver]
      if {![llength $branch]} {
        set branch [launch_set [get_full_name [$driver instance]]]
      }
      lappend found {*}$branch
    }
  }
  set launch_memo($name) [lsort -unique $found]
  return $launch_memo($name)
}

# logic takes the branch of the registers that it feeds; where those are of several branches, or are ports or
# lanes, it takes the branch of the registers that drive it, if that is a single one
proc logic_branch {name} {
  set capture [capture_set $name]
  set launch [launch_set $name]
  if {[llength $capture] == 1 && [lindex $capture 0] ni {ports lanes unclocked}} {
    return [lindex $capture 0]
  }
  if {[llength $launch] == 1 && [lindex $launch 0] ni {ports lanes unclocked}} {
    return [lindex $launch 0]
  }
  if {$launch eq "ports"} {
    return {from ports}
  }
  if {[llength $capture] == 1} {
    return "to [lindex $capture 0]"
  }
  return several
}

# a buffer whose loads, past further buffers, are all scan inputs: of flops, lockup latches, lanes or the scan
# output ports
proc shift_only {name} {
  global cells kinds macros tree_cells
  if {[dict get $kinds $name] ne "buffer" || [dict exists $tree_cells $name]} {
    return 0
  }
  set pending [list $name]
  set loads 0
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach pin [output_pins [dict get $cells $current]] {
      foreach load [net_pins $pin 0] {
        incr loads
        if {[$load is_top_level_port]} {
          if {![string match scan_out* [get_full_name $load]]} {
            return 0
          }
          continue
        }
        set load_name [get_full_name [$load instance]]
        set port [get_name $load]
        if {[dict exists $macros $load_name]} {
          if {![string match scan_in* $port]} {
            return 0
          }
        } elseif {[string match scan_lockup_* $load_name] || $port eq "SI"} {
          continue
        } elseif {[dict get $kinds $load_name] eq "buffer"} {
          lappend pending $load_name
        } else {
          return 0
        }
      }
    }
  }
  return [expr {$loads > 0}]
}

proc cell_class {name} {
  global synthesized name_classes kinds tree_cells roots cells gated_by
  if {[dict exists $roots $name]} {
    return [list {clock tree} {branch roots}]
  }
  if {[dict exists $synthesized $name]} {
    if {[dict exists $tree_cells $name] && [dict get $kinds $name] eq "buffer"} {
      return [list {clock tree} {synthesized buffers}]
    }
    switch [dict get $kinds $name] {
      register {return [list registers {}]}
      gate {return [list {clock tree} {synthesis gates}]}
      default {return [list logic {}]}
    }
  }
  if {[string match TIE* [get_property [dict get $cells $name] ref_name]]} {
    return [list ties {}]
  }
  foreach {pattern class detail} $name_classes {
    if {[regexp $pattern $name]} {
      if {$detail eq "tree" && [dict get $gated_by $name] ne ""} {
        set detail {tree behind synthesis gates}
      }
      return [list $class $detail]
    }
  }
  return [list unclassified {}]
}

# unit by the name's first part, with the loop's parts apart; a cell of the layout steps takes the unit of the
# first named cell that it feeds
proc name_unit {name} {
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return prstx
  }
  if {[lindex $parts 0] eq "u_loop" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc cell_unit {name} {
  global synthesized cells macros unit_memo
  if {[dict exists $synthesized $name]} {
    return [name_unit $name]
  }
  if {[info exists unit_memo($name)]} {
    return $unit_memo($name)
  }
  set unit_memo($name) ports
  foreach pin [output_pins [dict get $cells $name]] {
    foreach load [net_pins $pin 0] {
      if {[$load is_top_level_port]} {
        continue
      }
      set load_name [get_full_name [$load instance]]
      if {[dict exists $macros $load_name]} {
        set unit_memo($name) [expr {[dict get $macros $load_name] eq "lane" ? "lane pins" : [name_unit $load_name]}]
      } else {
        set unit_memo($name) [cell_unit $load_name]
      }
      return $unit_memo($name)
    }
  }
  return $unit_memo($name)
}

set rows {}
set unclassified 0
dict for {name inst} $cells {
  lassign [cell_class $name] class detail
  if {$class eq "unclassified"} {
    incr unclassified
  }
  if {$class ne "clock tree"} {
    set unit [cell_unit $name]
  } elseif {$detail in {{synthesis gates} {branch roots}}} {
    set unit [name_unit $name]
  } else {
    set unit {clock trees}
  }
  if {[dict exists $branch_of $name]} {
    set branch [dict get $branch_of $name]
  } elseif {[dict get $kinds $name] eq "register"} {
    set branch unclocked
  } else {
    set branch [logic_branch $name]
  }
  set row [list [get_property $inst ref_name] [dict get $kinds $name] $class $detail $unit $branch]
  foreach table {gated_by clock_driver} {
    lappend row [expr {[dict exists [set $table] $name] ? [dict get [set $table] $name] : ""}]
  }
  lappend row [join [capture_set $name] +] [join [launch_set $name] +] [shift_only $name]
  dict set rows $name $row
}
puts "classified [dict size $rows] cells, [dict size $tree_cells] of them on clock trees"
if {$unclassified} {
  puts "FAIL $unclassified cells of no class"
  exit 1
}

# power and activity of every cell in each window
set average [library_leakage $library_files]
set table [open $out_dir/library_leakage.tsv w]
puts $table "master\taverage_leakage_w"
dict for {master value} $average {
  puts $table "$master\t$value"
}
close $table

set scene [sta::cmd_scene]
set measures {}
foreach window {full idle} {
  read_saif -scope TOP/prstx_tb/dut $folder/$window.saif
  set seconds [saif_duration $folder/$window.saif]
  set power [sta::design_power $scene]
  dict set totals $window [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]
  dict for {name inst} $cells {
    dict lappend measures $name {*}[cell_measures $inst $seconds]
  }
}

set columns {master kind class detail unit branch gate clock_driver capture launch shift_only}
set table [open $out_dir/instances.tsv w]
set heading [concat instance $columns]
foreach window {full idle} {
  foreach item {internal_w switching_w leakage_w total_w out_toggles out_duty clock_toggles enable_duty} {
    lappend heading ${window}_$item
  }
}
puts $table [join [concat $heading average_leakage_w] \t]
dict for {name row} $rows {
  set master [lindex $row 0]
  puts $table [join [concat [list $name] $row [dict get $measures $name] [dict get $average $master]] \t]
}
close $table

# the cells' sums against the design's figures
foreach window {full idle} offset {3 11} {
  set sum 0.0
  dict for {name values} $measures {
    set sum [expr {$sum + [lindex $values $offset]}]
  }
  puts [format "%s: sum of the cells %.4f mW, design's standard cells %.4f mW" $window [expr {1e3 * $sum}] \
    [expr {1e3 * [dict get $totals $window]}]]
}

# sums by group, in milliwatts
proc write_groups {file names} {
  global rows measures columns average
  set indices [lmap column $names {lsearch -exact $columns $column}]
  set sums {}
  dict for {name row} $rows {
    set key [lmap index $indices {lindex $row $index}]
    set values [concat [dict get $measures $name] [dict get $average [lindex $row 0]]]
    set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : [lrepeat 10 0.0]}]
    set updated [list [expr {[lindex $sum 0] + 1}]]
    foreach index {0 1 2 3 8 9 10 11 16} {
      lappend updated [expr {[lindex $sum [llength $updated]] + 1e3 * [lindex $values $index]}]
    }
    dict set sums $key $updated
  }
  set heading [concat $names cells]
  foreach window {full idle} {
    foreach item {internal switching leakage total} {
      lappend heading ${window}_${item}_mw
    }
  }
  set table [open $file w]
  puts $table [join [concat $heading average_leakage_mw] \t]
  foreach key [lsort [dict keys $sums]] {
    set sum [dict get $sums $key]
    puts $table [join [concat $key [lindex $sum 0] [lmap value [lrange $sum 1 end] {format %.4f $value}]] \t]
  }
  close $table
}

write_groups $out_dir/by_branch.tsv branch
write_groups $out_dir/by_unit.tsv unit
write_groups $out_dir/by_class.tsv {class detail}
write_groups $out_dir/by_branch_class.tsv {branch class detail}
write_groups $out_dir/by_master.tsv {master kind}
write_groups $out_dir/by_class_shift.tsv {class detail shift_only}
