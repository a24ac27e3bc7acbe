source [file join [file dirname [info script]] handoff_chip_common.tcl]

set corner $::env(CORNER)
set handoff $::env(HANDOFF_SET)
set report_file $::env(REPORT)
set ::neighbour_shift $::env(NEIGHBOUR_SHIFT)
set blocks {u_block0 u_block1}

# the chip, its clocks, the hand-off constraints of every instance, and the chip's ports
read_chip $::env(PLATFORM_DIR) $corner $handoff/prstx.lef $handoff/prstx_$corner.lib [list \
  [list read_verilog $::env(CHIP_NETLIST)] [list link_design prstx_chip] [list read_sdc $::env(CHIP_CLOCKS)] \
  [list read_sdc $::env(HANDOFF_SDC)] [list source $handoff/prstx_clock_arrival.tcl] [list read_sdc $::env(CHIP_PORTS)]]
if {[llength [get_cells -quiet $blocks]] != [llength $blocks]} {
  set report [open $report_file w]
  puts $report "FAIL: the chip has no linked blocks\n[join $faults \n]"
  close $report
  exit 1
}
set liberty_pins [view_pins u_block0 prstx_$corner]

# clocks at each block's pins and at the neighbour's flops
foreach block $blocks {
  set expected [list $block.clk_core $block.clk_div4]
  if {[clock_names [get_pins $block/clk_core]] ne $expected} {
    fault "pin $block/clk_core has the clocks {[clock_names [get_pins $block/clk_core]]}, not {$expected}"
  }
  if {[clock_names [get_pins $block/pclk]] ne "pclk"} {
    fault "pin $block/pclk has the clocks {[clock_names [get_pins $block/pclk]]}, not {pclk}"
  }
}
foreach pin [get_pins u_neighbour/u_send_*/CLK] {
  if {[clock_names $pin] ne "neighbour_clk_div4"} {
    fault "[get_full_name $pin] has the clocks {[clock_names $pin]}"
    break
  }
}

# each block's clock pin carries its clk_core and clk_div4 branches by design, which the clock check above holds to
# exactly those two, so check_setup's test of pins with several clocks is left out
check_constraints

# groups of block pins: direction, neighbour or chip port, budget, setup and hold edges after launch; the resets
# have a bound of one period alone
set groups {
  {s*_axis_tdata* s*_axis_tvalid}                           in  neighbour 1700   3764 0
  {s*_axis_tready}                                          out neighbour 1700   3764 0
  {fb_data* fb_valid prs_occasion}                          in  neighbour 1900   3764 0
  {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}  in  port      3500  10000 0
  {apb_prdata* apb_pready apb_pslverr}                      out port      3500  10000 0
  {sync_in}                                                 in  port       400    941 0
  {dac_data* dac_valid}                                     out port       380    941 0
  {scan_in*}                                                in  port       470.5  941 0
  {rst_n}                                                   in  port       941      - {}
  {presetn}                                                 in  port     10000      - {}
}
set untimed {clk_core pclk scan_mode scan_en scan_out*}

set rows {}
set covered {}
foreach block $blocks {
  foreach {patterns direction source budget setup_edge hold_edge} $groups {
    set row [time_group $block $patterns $direction $source $budget $setup_edge $hold_edge]
    if {[llength $row]} {
      lappend rows $row
    }
  }
}
check_untimed $blocks $liberty_pins $untimed

write_report $report_file "corner $corner, views $handoff, neighbour clk_div4 moved by $::neighbour_shift clk_core periods" \
  $rows
puts [expr {[llength $faults] ? "chip read-in $corner: FAIL, [llength $faults] faults" : "chip read-in $corner: PASS"}]
exit [expr {[llength $faults] > 0}]
