source $::env(FLOW_DIR)/common.tcl

load_stage
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net on port scan_en"
}

# every flop but the synchronizer stages becomes a scan flop
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} {
    continue
  }
  if {[is_synchronizer_stage [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  # the scan flop has two more pins, so it replaces the flop under the same name
  set scan_master [$db findMaster [dict get $scan_flops $master_name]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] synchronizer stages kept"
foreach name $kept {
  puts "scan: kept $name"
}

# registers that no scan cell can replace
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]
      && ![is_synchronizer_stage [$inst getName]]} {
    puts "scan: not on a chain [$inst getName] ([$master getName])"
  }
}

save_stage
