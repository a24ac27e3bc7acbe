source $::env(FLOW_DIR)/common.tcl
set design $level
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

set listing [open $out/libraries.txt w]
foreach lib [corner_libraries SS] {
  read_liberty $lib
  puts $listing $lib
}
close $listing
set_dont_use $dont_use_cells

# keep every register so the outline is frozen on the source's registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# registers with an enable get a kit clock gate where the level's settings ask for it
if {[info exists clock_gating] && [llength $clock_gating]} {
  set_clock_gating -cells [dict get $clock_gating cell] -min_bits [dict get $clock_gating min_bits]
}

# every module keeps the ports of its source, so the equivalence check can take the lane unit by unit
set_keep_hierarchy -all -in_place
set_flatten_separator .

foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  read_rtl -blackbox $module
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
  read_rtl -parameter $parameter
}
read_rtl -modules_apart -top $design {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# kit cells that the source instantiates stay as written, an always enabled root gate too
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name=~*_ASAP7_75t_*"]

set map [open $out/$design.modules w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical==true"] {
  puts $map "[string map {/ .} [get_property $cell full_name]] [get_property $cell ref_name]"
}
close $map

# sums kept whole where the equivalence check cuts a cone
if {[info exists equivalence_cut_nets]} {
  set_dont_touch [get_nets -hierarchical $equivalence_cut_nets]
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$design.v
write_netlist $out/${design}_hierarchical.v
write_reference -findings $out/reference.findings $out/reference.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
