source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# the views take the clock port's arrival as it is, without the driving cell that the constraints give it
set source [open $::env(MODE_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set constraints $handoff/${level}_views_${mode}_$corner.sdc
set sink [open $constraints w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sink $line
  }
}
close $sink

# the routed level with its tree; the functional session extracts the wires for every mode of its corner
set ::clock_tree_built 1
load_stage $corner $constraints
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/${level}_$corner.spef
  read_spef $handoff/${level}_$corner.spef
} else {
  read_spef $::env(PARASITICS)
}

set library [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $library $handoff/$library.lib

# the views fold each register's clock latency into their arcs, so the hand-off constraints need the arrival
source $::env(FLOW_DIR)/clock_arrival.tcl
write_clock_arrivals $handoff/${level}_arrival_${mode}_$corner.tcl $level $mode $corner

# ports whose worst path starts or ends at an SRAM, whose view is typical only, so their figures are estimates
set memory_ports {}
foreach port [lsort [lmap port [get_ports *] {get_name $port}]] {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    foreach end [find_timing_paths $side [get_ports $port] -path_delay $delay] {
      foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
        set cell [get_cells -quiet -of_objects $point]
        if {[llength $cell] && [string match fakeram_* [get_property $cell ref_name]]} {
          dict lappend memory_ports [expr {$delay eq "max" ? "setup" : "hold"}] [regsub {\[[0-9]+\]$} $port {[*]}]
        }
      }
    }
  }
}
set notes [open $handoff/${level}_sram_ports_${mode}_$corner.txt w]
dict for {check ports} $memory_ports {
  puts $notes "estimate $library $check, typical-only SRAM view: [lsort -unique $ports]"
}
if {![dict size $memory_ports]} {
  puts $notes "estimate $library: no port's worst setup or hold path starts or ends at an SRAM"
}
close $notes

if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}

# netlists: for timing without the cells that have no signal pin (taps and fill), and for LVS with every cell
# and the supplies
if {[info exists ::env(WRITE_NETLISTS)]} {
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [lmap pin [$master getMTerms] {if {[$pin getSigType] in {POWER GROUND}} continue; set pin}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $handoff/$level.v
  write_verilog -include_pwr_gnd $handoff/${level}_lvs.v
}
