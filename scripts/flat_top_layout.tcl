source $::env(FLOW_DIR)/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
source $platform/setRC.tcl

# netlist without the physical cells, and wire estimates where the stage has no extraction
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/prstx.v
if {![info exists ::env(LAYOUT_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(OUT_DIR)/prstx.spef
}
