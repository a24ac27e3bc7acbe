source [file join [file dirname [info script]] handoff_chip_common.tcl]

set corner $::env(CORNER)
set handoff $::env(HANDOFF_SET)
set report_file $::env(REPORT)
set blocks {u_block0 u_block1}

# the chip with its chains joined, its shift clocks, the hand-off scan constraints of every instance, which read
# the clock arrivals beside them, and the chip's ports
read_chip $::env(PLATFORM_DIR) $corner $handoff/prstx.lef $handoff/prstx_scan_shift_$corner.lib [list \
  [list read_verilog $::env(CHIP_NETLIST)] [list link_design prstx_chip] [list read_sdc $::env(CHIP_CLOCKS)] \
  [list read_sdc $::env(HANDOFF_SDC)] [list read_sdc $::env(CHIP_PORTS)]]
if {[llength [get_cells -quiet $blocks]] != [llength $blocks]} {
  set report [open $report_file w]
  puts $report "FAIL: the chip has no linked blocks\n[join $faults \n]"
  close $report
  exit 1
}
set liberty_pins [view_pins u_block0 prstx_scan_shift_$corner]

# one shift clock at each block's clk_core pin, none at pclk, and the neighbour's divided clock at its flops
foreach block $blocks {
  if {[clock_names [get_pins $block/clk_core]] ne "$block.clk_core"} {
    fault "pin $block/clk_core has the clocks {[clock_names [get_pins $block/clk_core]]}, not {$block.clk_core}"
  }
  if {[clock_names [get_pins $block/pclk]] ne ""} {
    fault "pin $block/pclk has the clocks {[clock_names [get_pins $block/pclk]]}, not none"
  }
}
foreach pin [get_pins u_neighbour/u_send_*/CLK] {
  if {[clock_names $pin] ne "neighbour_clk_div4"} {
    fault "[get_full_name $pin] has the clocks {[clock_names $pin]}"
    break
  }
}

# shift mode, held by the chip at its ports and at every block's pins
foreach {name value} {scan_mode 1 scan_en 1 pclk 0} {
  set held [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
  if {$held ne $value} {
    fault "port $name is held at $held in shift, not $value"
  }
  foreach block $blocks {
    set held [sta::pin_sim_logic_value [get_pins $block/$name]]
    if {$held ne $value} {
      fault "pin $block/$name is held at $held in shift, not $value"
    }
  }
}

# every check of the constraints, since each clock pin carries one clock in shift
check_constraints -multiple_clock

# groups of block pins: direction, neighbour, chip port or the other block, budget, setup and hold edges after
# launch, and for a join the pin of the other block that each path must pass. scan_out leaves on the falling edge.
set block_groups {
  {s*_axis_tdata* s*_axis_tvalid}                           in  neighbour 4000  10000     0
  {s*_axis_tready}                                          out neighbour 4000  10000     0
  {fb_data* fb_valid prs_occasion}                          in  neighbour 4000  10000     0
  {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}  in  port      4000  10000     0
  {apb_prdata* apb_pready apb_pslverr}                      out port      4000  10000     0
  {sync_in presetn}                                         in  port      4000  10000     0
  {dac_data* dac_valid}                                     out port      4000  10000     0
}
set chain_groups {
  u_block0 {scan_in*}  in  port 4000 10000     0 {}
  u_block0 {scan_out*} out join    -  5000 -5000 {u_block1/scan_in[*]}
  u_block1 {scan_in*}  in  join    -  5000 -5000 {u_block0/scan_out[*]}
  u_block1 {scan_out*} out port 4000  5000 -5000 {}
}
# clocks, static test controls, and rst_n, whose synchronizer is held released
set untimed {clk_core pclk scan_mode scan_en rst_n}

set rows {}
set covered {}
foreach block $blocks {
  foreach {patterns direction source budget setup_edge hold_edge} $block_groups {
    set row [time_group $block $patterns $direction $source $budget $setup_edge $hold_edge]
    if {[llength $row]} {
      lappend rows $row
    }
  }
}
foreach {block patterns direction source budget setup_edge hold_edge partner} $chain_groups {
  set row [time_group $block $patterns $direction $source $budget $setup_edge $hold_edge $partner]
  if {[llength $row]} {
    lappend rows $row
  }
}
check_untimed $blocks $liberty_pins $untimed

write_report $report_file "scan shift, corner $corner, views $handoff, chains [file tail $::env(CHIP_NETLIST)]" $rows
puts [expr {[llength $faults] ? "chip scan read-in $corner: FAIL, [llength $faults] faults" : "chip scan read-in $corner: PASS"}]
exit [expr {[llength $faults] > 0}]
