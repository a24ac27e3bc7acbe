source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] session_common.tcl]
require_inputs {LAYOUT PARASITICS_SS PARASITICS_FF}

set trace_dir $::env(TRACE_DIR)
file mkdir $trace_dir

# SRAM input pins by bus; an input of no class is a fault
set pin_classes {
  addr_in   address
  wd_in     {write data}
  we_in     {write enable}
  ce_in     {chip enable}
  w_mask_in {byte mask}
}
set clock_pin clk
set near_distance 15.0

# routed top at both corners of the flow's timing
define_corners {*}[dict keys $timing_corners]
if {[file extension $::env(LAYOUT)] eq ".odb"} {
  read_db $::env(LAYOUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(LAYOUT)
}
dict for {corner library_corner} $timing_corners {
  foreach lib [corner_libraries $library_corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints
dict for {corner library_corner} $timing_corners {
  quiet_read "parasitics $corner" [list read_spef -corner $corner $::env(PARASITICS_$library_corner)]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc is_hold_buffer {name} {
  return [regexp {^hold[0-9]+$} $name]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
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

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# buffers and inverters ahead of a pin, nearest first, and the cell or port that drives the first of them
proc buffer_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list $chain [expr {$net ne "NULL" && [llength [$net getBTerms]] ? "port" : "none"}]]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [llength $chain] > 200} {
      return [list $chain [plain_name $inst]]
    }
    lappend chain [plain_name $inst]
    set net [[input_iterm $inst] getNet]
  }
}

# tree levels that two clock pins share below their gate
proc shared_levels {first second} {
  set shared 0
  foreach a [lreverse $first] b [lreverse $second] {
    if {$a ne $b} {
      break
    }
    incr shared
  }
  return $shared
}

# mean of early and late arrival of a clock's rising edge, and the early one
proc clock_arrival {pin clock scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene $pin
  set text [utl::redirectStringEnd]
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    fault "no rising arrival of $clock at [get_full_name $pin] at $scene"
    return {0 0}
  }
  return [list [expr {($early + $late) / 2}] $early]
}

proc mean {values} {
  if {![llength $values]} {
    return 0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc maximum {values} {
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0}]
}

proc minimum {values} {
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0}]
}

# SRAMs and their columns
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $lane_masters} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  puts "FAIL no SRAM in $::env(LAYOUT)"
  exit 1
}
set columns {}
foreach sram $srams {
  set box [$sram getBBox]
  dict set columns [$box xMin] [$box xMax]
}
set columns_east [maximum [dict values $columns]]

proc region {x} {
  global columns columns_east
  dict for {west east} $columns {
    if {$x >= $west && $x <= $east} {
      return "row gap"
    }
  }
  return [expr {$x < $columns_east ? "channel" : "east of the SRAMs"}]
}

# each SRAM input pin: the buffers ahead of it, the worst hold path at FF and its launching register
set rows {}
set sram_clocks {}
foreach sram $srams {
  set name [plain_name $sram]
  set clock_iterm [$sram findITerm $clock_pin]
  set sram_clock_pin [get_pins -quiet $name/$clock_pin]
  set clocks [lmap clock [get_property $sram_clock_pin clocks] { get_name $clock }]
  if {$clock_iterm eq "NULL" || [llength $clocks] != 1} {
    fault "$name has no clock pin $clock_pin with one clock ($clocks)"
    continue
  }
  set sram_tree [lindex [buffer_chain $clock_iterm] 0]
  set capture_clock [lindex $clocks 0]
  lassign [clock_arrival $sram_clock_pin $capture_clock fast] fast_sram
  lassign [clock_arrival $sram_clock_pin $capture_clock slow] slow_sram
  dict set sram_clocks $name [list $capture_clock $fast_sram $slow_sram [llength $sram_tree]]

  foreach iterm [$sram getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin_name eq $clock_pin} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} $pin_name {}]
    if {![dict exists $pin_classes $bus]} {
      fault "$name/$pin_name is an input of no class"
      continue
    }
    set class [dict get $pin_classes $bus]
    lassign [buffer_chain $iterm] chain source
    set holds [lmap buffer $chain { expr {[is_hold_buffer $buffer] ? $buffer : [continue]} }]

    set pin [get_pins $name/$pin_name]
    set ends [find_timing_paths -scenes fast -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      fault "no hold path into $name/$pin_name at FF"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set capture_late [expr {[$end target_clk_delay] * 1e12}]
    set pessimism [expr {abs([$end check_crpr]) * 1e12}]
    set launch_clock [get_name [get_property $end startpoint_clock]]
    if {[get_name [get_property $end endpoint_clock]] ne $capture_clock} {
      fault "hold path into $name/$pin_name is captured by [get_name [get_property $end endpoint_clock]]"
    }
    set points {}
    foreach point [get_property $end points] {
      lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }

    # hold buffers on the path and the delay of their cells
    set path_holds 0
    set hold_delay 0.0
    set previous {}
    foreach {point time} $points {
      set cell [file dirname $point]
      if {[is_hold_buffer $cell] && [llength $previous] && [file dirname [lindex $previous 0]] eq $cell} {
        incr path_holds
        set hold_delay [expr {$hold_delay + $time - [lindex $previous 1]}]
      }
      set previous [list $point $time]
    }

    # launching register, its clock and its place
    set start_pin [lindex $points 0]
    set start_cell [get_cells -quiet -of_objects [get_pins -quiet $start_pin]]
    set register [expr {[llength $start_cell] ? [get_full_name $start_cell] : $start_pin}]
    set register_inst [$block findInst $register]
    set register_clock [get_pins -quiet $register/CLK]
    if {$register_inst eq "NULL" || [llength $register_clock] != 1} {
      fault "hold path into $name/$pin_name starts at $start_pin, not at a register"
      continue
    }
    lassign [clock_arrival $register_clock $launch_clock fast] fast_register launch_early
    lassign [clock_arrival $register_clock $launch_clock slow] slow_register
    set register_tree [lindex [buffer_chain [$register_inst findITerm CLK]] 0]

    set box [$register_inst getBBox]
    set register_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set register_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs($register_x - $pin_x) + abs($register_y - $pin_y)) / double($micron)}]

    # the data path from the launching clock pin must cover the hold check's clock difference, uncertainty and
    # hold time; unpadded takes the hold buffers' cell delays out of the slack and keeps the wires as routed
    set data_delay [expr {$arrival - $launch_early}]
    set unpadded [expr {$slack - $hold_delay}]

    # setup into the pin at SS, which an earlier SRAM clock would take from
    set setup [find_timing_paths -scenes slow -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    set setup [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e6}]

    lappend rows [dict create class $class sram $name pin $pin_name chain [llength $chain] holds [llength $holds] \
      path_holds $path_holds source $source register $register launch $launch_clock capture $capture_clock \
      fast_register $fast_register fast_sram $fast_sram fast_difference [expr {$fast_sram - $fast_register}] \
      slow_register $slow_register slow_sram $slow_sram slow_difference [expr {$slow_sram - $slow_register}] \
      check_difference [expr {$capture_late - $pessimism - $launch_early}] demand [expr {$data_delay - $slack}] \
      data_delay $data_delay hold_delay $hold_delay slack $slack unpadded $unpadded setup $setup \
      distance $distance region [region $register_x] x [expr {$register_x / $micron}] y [expr {$register_y / $micron}] \
      shared [shared_levels $sram_tree $register_tree] hold_names [expr {[llength $holds] ? [join $holds ,] : "-"}]]
  }
}
if {![llength $rows]} {
  puts "FAIL no SRAM input pin traced"
  exit 1
}

# one line a pin
set fields {class sram pin chain holds path_holds source register launch capture fast_register fast_sram
  fast_difference slow_register slow_sram slow_difference check_difference demand data_delay hold_delay slack unpadded
  setup distance region x y shared hold_names}
set table [open $trace_dir/sram_pins.tsv w]
puts $table [join $fields \t]
foreach row $rows {
  puts $table [join [lmap field $fields {
    set value [dict get $row $field]
    expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
  }] \t]
}
close $table

proc column {rows field} {
  return [lmap row $rows { dict get $row $field }]
}

proc select {rows field value} {
  return [lmap row $rows { expr {[dict get $row $field] eq $value ? $row : [continue]} }]
}

# hold buffers shared by pins, such as one ahead of both banks, count once
proc unique_holds {rows} {
  set found {}
  foreach row $rows {
    foreach buffer [split [dict get $row hold_names] ,] {
      if {$buffer ne "-"} {
        dict set found $buffer 1
      }
    }
  }
  return [dict size $found]
}

set report [open $trace_dir/sram_hold.txt w]
proc line {{text ""}} {
  global report
  puts $report $text
  puts $text
}

line "layout $::env(LAYOUT), lane views $::env(LANE_VIEWS_DIR)"
line "parasitics $::env(PARASITICS_SS) (SS), $::env(PARASITICS_FF) (FF)"
line "constraints $::env(SDC_FILE), hold at FF"
line

# by class
set heading "%-13s %5s %7s %6s %13s %13s %13s %13s %5s %13s %13s"
set body "%-13s %5d %7d %6d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5d %6.1f %6.1f %6.1f %6.1f"
line "SRAM input pins by class"
line [format $heading class pins hold padded "FF diff" "SS diff" "check diff" "distance um" near "FF slack" unpadded]
line [format $heading "" "" buffers pins "mean max" "mean max" "mean max" "mean max" "" "mean min" "mean min"]
foreach class [concat [dict values $pin_classes] total] {
  set members [expr {$class eq "total" ? $rows : [select $rows class $class]}]
  if {![llength $members]} {
    line [format "%-13s %5d   no such pins on the SRAM" $class 0]
    continue
  }
  set padded [llength [lmap row $members { expr {[dict get $row holds] ? 1 : [continue]} }]]
  set near [llength [lmap row $members { expr {[dict get $row distance] <= $near_distance ? 1 : [continue]} }]]
  set figures {}
  foreach field {fast_difference slow_difference check_difference distance} {
    lappend figures [mean [column $members $field]] [maximum [column $members $field]]
  }
  foreach field {slack unpadded} {
    lappend figures [mean [column $members $field]] [minimum [column $members $field]]
  }
  line [format $body $class [llength $members] [unique_holds $members] $padded {*}[lrange $figures 0 7] $near \
    {*}[lrange $figures 8 end]]
}
line "hold buffers: cells of the hold repair (hold<n>) in the buffer chain ahead of a pin, each counted once"
line "diff: SRAM clock pin less launching register clock pin, mean of early and late arrival"
line "check diff: late SRAM clock less early register clock less pessimism removal, as the FF hold check takes it"
line "near: register within $near_distance um of the pin; unpadded: FF slack less the hold buffers' cell delays"
line

# by SRAM, against the mean arrival of the registers of its branch
set branch_means {}
foreach clock [lsort -unique [lmap {name figures} $sram_clocks { lindex $figures 0 }]] {
  foreach scene {fast slow} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![dict exists $sram_clocks [get_full_name [get_cells -of_objects $pin]]]} {
        lappend arrivals [lindex [clock_arrival $pin $clock $scene] 0]
      }
    }
    dict set branch_means $clock $scene [mean $arrivals]
  }
}
set heading "%-44s %-13s %7s %7s %7s %7s %6s %7s %6s %8s %8s %8s"
line "SRAMs"
line [format $heading sram clock "clk FF" "clk SS" branch branch levels hold dist "setup in" "hold out" "setup"]
line [format $heading "" "" "" "" FF SS "" buffers um SS FF "out SS"]
dict for {name figures} $sram_clocks {
  lassign $figures clock fast slow levels
  set members [select $rows sram $name]
  set sram_clock_pin [get_pins $name/$clock_pin]
  set out_hold [find_timing_paths -scenes fast -path_delay min -from $sram_clock_pin -group_path_count 1 -endpoint_path_count 1]
  set out_hold [expr {[llength $out_hold] ? [format %.1f [get_property [lindex $out_hold 0] slack]] : "-"}]
  set out_setup [find_timing_paths -scenes slow -path_delay max -from $sram_clock_pin -group_path_count 1 -endpoint_path_count 1]
  set out_setup [expr {[llength $out_setup] ? [format %.1f [get_property [lindex $out_setup 0] slack]] : "-"}]
  line [format "%-44s %-13s %7.1f %7.1f %7.1f %7.1f %6d %7d %6.1f %8.1f %8s %8s" $name $clock $fast $slow \
    [dict get $branch_means $clock fast] [dict get $branch_means $clock slow] $levels [unique_holds $members] \
    [mean [column $members distance]] [minimum [column $members setup]] $out_hold $out_setup]
}
line "clk: SRAM clock pin; branch: mean at the branch's other registers; levels: tree buffers above the clock pin"
line "dist: mean distance of the launching registers; setup in, hold out and setup out: worst slack of the SRAM's paths"
line

# by distance of the launching register
set heading "%-13s %5s %9s %8s %11s %9s"
line "pins by the distance of the launching register"
line [format $heading "distance um" pins holds/pin "FF diff" "data delay" unpadded]
set bounds {0 5 10 15 20 30 45 1000}
foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
  set members [lmap row $rows { expr {[dict get $row distance] >= $low && [dict get $row distance] < $high ? $row : [continue]} }]
  if {![llength $members]} {
    continue
  }
  set delays [lmap row $members { expr {[dict get $row data_delay] - [dict get $row hold_delay]} }]
  line [format "%-13s %5d %9.2f %8.1f %11.1f %9.1f" [expr {$high == 1000 ? "$low and more" : "$low to $high"}] \
    [llength $members] [mean [column $members holds]] [mean [column $members fast_difference]] [mean $delays] \
    [mean [column $members unpadded]]]
}
line "data delay: launching clock pin to SRAM pin at FF, the hold buffers' cell delays taken out"
line

# an earlier SRAM clock against the unpadded slacks
line "pins under the hold target without their hold buffers, with the SRAM clock pins earlier at FF"
line [format "%-8s %10s %10s" earlier "< $hold_margin ps" "< 0 ps"]
foreach shift {0 10 20 30 40} {
  set under_margin [llength [lmap row $rows { expr {[dict get $row unpadded] + $shift < $hold_margin ? 1 : [continue]} }]]
  set under_zero [llength [lmap row $rows { expr {[dict get $row unpadded] + $shift < 0 ? 1 : [continue]} }]]
  line [format "%-8s %10d %10d" "$shift ps" $under_margin $under_zero]
}
line

# worst pins: most hold buffers, then least unpadded slack
set heading "%-13s %-56s %4s %-56s %5s %-9s %6s %6s %8s"
line "worst pins of each class"
line [format $heading class pin hold register dist region "FF" "FF" unpadded]
line [format $heading "" "" "" "" um "" diff slack ""]
proc by_demand {a b} {
  set order [expr {[dict get $b holds] - [dict get $a holds]}]
  if {$order == 0} {
    set order [expr {[dict get $a unpadded] < [dict get $b unpadded] ? -1 : 1}]
  }
  return $order
}
foreach class [dict values $pin_classes] {
  foreach row [lrange [lsort -command by_demand [select $rows class $class]] 0 2] {
    line [format "%-13s %-56s %4d %-56s %5.1f %-9s %6.1f %6.1f %8.1f" $class [dict get $row sram]/[dict get $row pin] \
      [dict get $row holds] [dict get $row register] [dict get $row distance] [dict get $row region] \
      [dict get $row fast_difference] [dict get $row slack] [dict get $row unpadded]]
  }
}
close $report

if {[llength $faults]} {
  puts "FAIL sram hold trace: [llength $faults] faults"
  exit 1
}
puts "sram hold trace: [llength $rows] pins, [unique_holds $rows] hold buffers, written to $trace_dir"
