source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# the views take the clock port's arrival as it is, without the driving cell that the constraints give it
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set constraints $handoff/${level}_views_$corner.sdc
set sink [open $constraints w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sink $line
  }
}
close $sink

# the routed level with its tree and extracted wires, or an earlier stage while the layout is not routed
set stage $::env(PREVIOUS_STAGE)
if {$stage in {cts global route fill final}} {
  set ::clock_tree_built 1
}
load_stage $corner $constraints
if {$stage in {route fill final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/${level}_$corner.spef
  read_spef $handoff/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib

# the views fold each register's clock latency into their arcs, so the hand-off constraints need the clock arrival,
# early and late, at the register that the port budgets count from, the one nearest the mean of its clock
set arrivals [open $handoff/${level}_arrival_$corner.tcl w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set early 0
  set late 0
  set reference [at_mean_arrival $clock]
  if {[llength $reference] == 4} {
    utl::redirectStringBegin
    report_arrival [lindex $reference 3]
    set text [utl::redirectStringEnd]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name [lindex $reference 3]]"
    }
  }
  puts $arrivals [format "dict set ::${level}_clock_arrival %s %s {%.1f %.1f}" $corner $clock $early $late]
}
close $arrivals

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}

# the routed level's netlist is the final stage's own
if {$corner eq "SS" && $stage ne "final"} {
  write_verilog $handoff/$level.v
}
