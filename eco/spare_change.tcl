# the change of release 1.5 in the functions of the spare cells; each gate's pins name existing nets of the
# released top, nets of the change, or low or high for an input that stays on its tie net. The traffic hold keeps
# the old sync error term, which its own not-aligned term already covers.
set change_gates {
  {name eco_run_length_low function OR2 finding E1 pins {A u_run._0263_ B u_run._0265_ Y eco_run_length_low}}
  {name eco_start_run_n function OAI21 finding E1 pins {A1 eco_run_length_low A2 u_run._0267_ B u_run._0153_ Y eco_start_run_n}}
  {name eco_start_run function INV finding E1 pins {A eco_start_run_n Y eco_start_run}}

  {name eco_sync_error_set function AND2 finding E2 pins {A net1261 B net1047 Y eco_sync_error_set}}

  {name eco_push_a3_op0 function NAND2 finding E4 pins {A u_config._0093_ B u_config._0113_ Y eco_push_a3_op0}}
  {name eco_push_op1_copy function NAND2 finding E4 pins {A u_config._0114_ B u_config._0708_ Y eco_push_op1_copy}}
  {name eco_push_a0_a1 function NOR2 finding E4 pins {A net2839 B net2588 Y eco_push_a0_a1}}
  {name eco_push_a2_op2 function NOR2 finding E4 pins {A net2843 B u_config._0701_ Y eco_push_a2_op2}}
  {name eco_push_other function OR2 finding E4 pins {A eco_push_a3_op0 B eco_push_op1_copy Y eco_push_other}}
  {name eco_push_low function AND2 finding E4 pins {A eco_push_a0_a1 B eco_push_a2_op2 Y eco_push_low}}
  {name eco_push_address_n function AOI21 finding E4 pins {A1 eco_push_low A2 u_config._0741_ B low Y eco_push_address_n}}
  {name eco_armed_keep_n function OAI21 finding E4 pins {A1 eco_push_address_n A2 eco_push_other B net2880 Y eco_armed_keep_n}}
  {name eco_armed_keep function INV finding E4 pins {A eco_armed_keep_n Y eco_armed_keep}}
}

set change_rewire {
  {pin u_run._0680_/B1 net eco_start_run finding E1}
  {pin u_run._0703_/B net eco_start_run finding E1}
  {pin rebuffer1263/A net eco_sync_error_set finding E2}
  {pin u_sync._54_/B2 net eco_sync_error_set finding E2}
  {pin u_update._1644_/A2 net eco_armed_keep finding E4}
}
