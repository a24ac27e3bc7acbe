source $::env(FLOW_DIR)/common.tcl

load_platform
read_def $::env(ECO_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers

# the wires as spliced must be clean before anything reads them
check_antennas -report_file $build/metal_antenna.rpt
drt::check_drc -output_file $build/metal_drc.rpt
foreach report {metal_antenna.rpt metal_drc.rpt} {
  if {[file size $build/$report] > 0} {
    error "eco: $build/$report lists violations"
  }
}
# the spares and their tie nets stay out of any later repair, as the flow left them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp "^${spare_prefix}\[0-9\]+_(low|high)\$" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $build/$::env(STAGE).odb

# the extraction that the checks of the changed top read, as the flow writes one after its eco stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
