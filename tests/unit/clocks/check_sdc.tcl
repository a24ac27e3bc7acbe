set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $platform/*_RVT_SS_nldm_2*.lib*] {
  read_liberty $library
}
foreach library [split [expr {[info exists ::env(EXTRA_LIBERTY)] ? $::env(EXTRA_LIBERTY) : ""}]] {
  if {$library ne ""} {
    read_liberty $library
  }
}
foreach netlist [split $::env(NETLIST)] {
  read_verilog $netlist
}
link_design $::env(TOP)
puts "design_linked"
if {[info exists ::env(TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

puts "CLOCKS"
report_clock_properties
puts "CHECK_SETUP"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "END_CHECK_SETUP"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_tns
report_wns
