source $::env(FLOW_DIR)/common.tcl

read_db $build/$::env(PREVIOUS_STAGE).odb
foreach lib [corner_libraries SS] {
  read_liberty $lib
}

set final $build/final
file mkdir $final
write_def $final/$level.def
write_verilog $final/$level.v
write_verilog -include_pwr_gnd $final/${level}_power.v

save_stage
