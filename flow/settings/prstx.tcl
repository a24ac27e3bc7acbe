# libraries
set vt_flavors {RVT LVT}
set lane_views $::env(LANE_VIEWS_DIR)
set macro_lefs [list $platform/lef/fakeram_256x64.lef $lane_views/prstx_lane.lef]
set macro_libraries [list \
  SS [list $platform/lib/NLDM/fakeram_256x64.lib $lane_views/prstx_lane_SS.lib] \
  TT [list $platform/lib/NLDM/fakeram_256x64.lib $lane_views/prstx_lane_TT.lib] \
  FF [list $platform/lib/NLDM/fakeram_256x64.lib $lane_views/prstx_lane_FF.lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2p* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DHL* DLL*}

# synthesis: registers that share an enable get a clock gate, so that the configuration and update registers on
# the ungated branch stop while nothing is written
set clock_gating {cell ICGx2_ASAP7_75t_R min_bits 8}

# floorplan
set site asap7sc7p5t
set row_height 0.27
set core_utilization 0.52
# the die of releases 1.0 and 1.1 (190.944 x 246.24 um), from the 52% start at the frozen RTL
set outline_width 190.944
set utilization_growth 0.08
set core_margin 2.16
set die_width_step 0.432
set die_height_step 0.54
set lane_count 4
set lane_masters {prstx_lane}
set lane_channel_min 8.0
set lane_pitch_step 2.16
set east_strip 12.96

# macros
set macro_orientations {fakeram_256x64 {R0 MY} prstx_lane {R0}}
set lane_mouth {6.0 3.0 40}
set sram_channel 12.0
set sram_row_gap 6.48
# rows and the SRAMs' M4 pin tracks meet every 2.16 um
set sram_pitch_step 2.16
set sram_slots {
  {u_loop\.u_correlator\.}                     {west 0}
  {u_loop\.u_reference\.}                      {east 0}
  {g_buffer\[0\]\.u_buffer\.g_bank\[0\]\.}  {west 1}
  {g_buffer\[0\]\.u_buffer\.g_bank\[1\]\.}  {east 1}
  {g_buffer\[1\]\.u_buffer\.g_bank\[0\]\.}  {west 2}
  {g_buffer\[1\]\.u_buffer\.g_bank\[1\]\.}  {east 2}
  {g_buffer\[2\]\.u_buffer\.g_bank\[0\]\.}  {west 3}
  {g_buffer\[2\]\.u_buffer\.g_bank\[1\]\.}  {east 3}
  {g_buffer\[3\]\.u_buffer\.g_bank\[0\]\.}  {west 4}
  {g_buffer\[3\]\.u_buffer\.g_bank\[1\]\.}  {east 4}
}
set sram_column_orientation {west MY east R0}
set lane_order {u_lane0 u_lane1 u_lane2 u_lane3}

# routing layers
set signal_layers M2-M7
set clock_layers M5-M6
set top_routing_layer M7

# pins
set pin_layers {west M4 east M4 south M5}
set pin_groups {
  west {
    {0.02 0.14 s0_axis_tdata s0_axis_tvalid s0_axis_tready}
    {0.17 0.29 s1_axis_tdata s1_axis_tvalid s1_axis_tready}
    {0.32 0.44 s2_axis_tdata s2_axis_tvalid s2_axis_tready}
    {0.47 0.59 s3_axis_tdata s3_axis_tvalid s3_axis_tready}
    {0.66 0.97 pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
  }
  south {
    {0.02 0.12 prs_occasion fb_valid fb_data}
    {0.14 0.20 scan_mode scan_en scan_in scan_out}
  }
  east {
    {0.20 0.45 dac_data dac_valid}
    {0.50 0.50 clk_core}
    {0.52 0.54 sync_in rst_n}
  }
}

# power grid
set rail_width 0.018
set power_grids {
  core {
    kind core
    pins M9
    straps {
      M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
      M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
      M7 {width 0.544 spacing 0.544 pitch 10.8 offset 1.0}
      M8 {width 1.6 spacing 1.6 pitch 25.0 offset 4.0}
      M9 {width 1.6 spacing 1.6 pitch 25.0 offset 4.0}
    }
    connections {M1 M2 {} M2 M5 {} M5 M6 {} M6 M7 {0.34 0.08} M7 M8 {} M8 M9 0.114}
  }
  lanes {
    kind macro
    cells prstx_lane
    halo {0.5 0.5 0.5 0.5}
    straps {
      M7 {width 0.544 spacing 0.544 pitch 5.4 offset 1.0}
    }
    connections {M6 M7 {0.34 0.08} M7 M8 {}}
  }
  srams {
    kind macro
    cells fakeram_256x64
    halo {1.0 1.0 1.0 1.0}
    straps {
      M5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
      M9 {width 1.6 spacing 1.6 pitch 8.36 offset 2.0}
    }
    connections {M4 M5 {} M5 M6 {} M8 M9 0.114}
  }
}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo {1.0 1.0}

# scan
set scan_chain_count 8
set scan_pin_edge south
set scan_flops {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set synchronizer_modules {prstx_sync2}
set lockup_latch DLLx1_ASAP7_75t_R
set lockup_cells DLL*
set scan_lane_order $lane_order
set scan_lane_gate AND2x2_ASAP7_75t_R
# chains keep to one clock branch where they can, the pclk branch last, so that no chain starts on a pclk register
set scan_branch_order {
  u_clocks.u_gate_free.u_icg
  u_clocks.u_gate_comb.u_icg
  u_clocks.u_gate_div4_free.u_icg
  u_clocks.u_gate_buf.u_icg
  u_clocks.u_gate_loop.u_icg
  u_clocks.u_mux_pclk.u_mux
}

# placement; at 0.62 the netlist of release 1.2 overflowed two gcell edges in the APB logic at global route, and
# with the outline kept it routed with 1,900 more hold and balance cells than at 0.60
set place_density 0.60
# repair mends the limits of Liberty and the constraints; nets over and into the blocks get no further buffers
# against switching neighbours, which no limit asks for
set neighbour_noise_repair 0
set east_modules {u_combiner u_clocks u_sync u_reset}
# each reset port's input buffer, gates and synchronizer flops go beside the port before legal placement
set reset_cone_ports {rst_n presetn}
# the AXI input registers of each carrier, held to the row gap under its SRAM pair during global placement
set gap_depth 3.24
set gap_registers {}
foreach carrier {0 1 2 3} {
  lappend gap_registers "^g_buffer\\\[$carrier\\\]\\.u_buffer\\.in_word_q" \
    "g_buffer\\\[$carrier\\\].u_buffer.g_bank\\\[0\\\].u_sram.u_ram" \
    "g_buffer\\\[$carrier\\\].u_buffer.g_bank\\\[1\\\].u_sram.u_ram"
}
set setup_margin 0
set reported_paths 20

# spare cells, planned in the floorplan document; the first clusters sit in the control logic, the rest spread over
# the registers of the top's own logic
set spare_prefix spare_
set spare_clusters 24
set spare_cluster_width 4.0
set spare_max_distance 35.0
set spare_register_masters {^(SDF|DFF)}
set spare_cover_masters {^(SDF|DFF|ICG)}
set spare_cluster_spread 8.0
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_control_groups {
  update {{^u_update\.} {^u_update_clockgate\.}}
  configuration {{^u_config\.}}
  apb {{^u_apb\.}}
  run {{^u_run\.}}
  sync_reset {{^u_sync\.} {^u_reset\.}}
  loop_control {{^u_loop\.(?!u_)}}
}
# gates of each cluster, with the inputs tied high (all others are tied low); the clock gate is the level's own
set spare_cluster_cells {
  INVx2_ASAP7_75t_R 2 {}
  BUFx2_ASAP7_75t_R 1 {}
  BUFx4_ASAP7_75t_R 1 {}
  NAND2x1_ASAP7_75t_R 2 *
  NOR2x1_ASAP7_75t_R 2 {}
  AND2x2_ASAP7_75t_R 1 *
  OR2x2_ASAP7_75t_R 1 {}
  AOI21x1_ASAP7_75t_R 1 {}
  OAI21x1_ASAP7_75t_R 1 {}
  AOI22x1_ASAP7_75t_R 1 {}
  OAI22x1_ASAP7_75t_R 1 {}
  XOR2x2_ASAP7_75t_R 1 {}
  DFFHQNx1_ASAP7_75t_R 1 {}
  DFFASRHQNx1_ASAP7_75t_R 1 {RESETN SETN}
  ICGx2_ASAP7_75t_L 1 {}
}

# clock tree
set timing_corners {slow SS fast FF}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 45
set clock_gate_pattern u_clocks.u_gate_*.u_icg
set clock_root_pattern {u_clocks.u_gate_*.u_icg u_clocks.u_mux_pclk.u_mux}
set clock_inner_pattern {*clockgate*}
set clock_port_tree 1
set reset_port_buffers {presetn BUFx4_ASAP7_75t_R rst_n BUFx4_ASAP7_75t_R}
set hold_margin 12
# the SRAM view asks 50 ps of hold on every input, about four buffers of delay at FF; the kit's delay cells give
# that in one or two
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set shift_constraints constraints/prstx_scan_shift.sdc
# branches balanced after the tree, by their gates and the lanes' clock pins; a lane's own mean insertion behind its
# pin is taken from flat timing of the routed lane at SS
set clock_balance {
  gates {
    clk_core_free u_clocks.u_gate_free.u_icg
    clk_core_comb u_clocks.u_gate_comb.u_icg
    clk_div4_free u_clocks.u_gate_div4_free.u_icg
    clk_div4_buf u_clocks.u_gate_buf.u_icg
    clk_div4_loop u_clocks.u_gate_loop.u_icg
  }
  lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  lane_insertion 182
  mux {u_clocks.u_mux_pclk.u_mux A1 B1}
  buffer BUFx4_ASAP7_75t_L
  tolerance 20
  rounds 80
}

# routing
set routing_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_slack_floor -10
set antenna_margin 10

# eco on the routed database; extracted wires need no allowance for routing, so the hold target is the 5 ps kept
# at sign-off and 2 ps for the gap between the flow's extraction and the sign-off's
set eco_hold_margin 7
# flat timing gives no clock reconvergence credit to an input delay taken at a reference pin, and held a carrier
# input (the first below) at +3.9 ps at FF in run make_signoff_1_2, where the sign-off timing gives +25.1 ps; in
# run make_signoff_2_0b it held the 28 others under +8 ps in scan_shift at FF (the least +3.7 ps), each with over
# 1.4 ns of setup in func at SS, so each gets a delay buffer ahead of its register
set eco_hold_pins {
  g_buffer[3].u_buffer.in_word_q[3]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[61]$_DFFE_PP_/D
  g_buffer[0].u_buffer.in_word_q[62]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[10]$_DFFE_PP_/D
  g_buffer[2].u_buffer.in_word_q[59]$_DFFE_PP_/D g_buffer[3].u_buffer.in_word_q[13]$_DFFE_PP_/D
  g_buffer[0].u_buffer.in_word_q[55]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[0]$_DFFE_PP_/D
  g_buffer[0].u_buffer.in_word_q[13]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[30]$_DFFE_PP_/D
  g_buffer[0].u_buffer.in_word_q[21]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[1]$_DFFE_PP_/D
  g_buffer[0].u_buffer.in_word_q[50]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[56]$_DFFE_PP_/D
  g_buffer[0].u_buffer.in_word_q[39]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[7]$_DFFE_PP_/D
  g_buffer[1].u_buffer.in_word_q[39]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[38]$_DFFE_PP_/D
  g_buffer[3].u_buffer.in_word_q[6]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[57]$_DFFE_PP_/D
  g_buffer[1].u_buffer.in_word_q[53]$_DFFE_PP_/D g_buffer[1].u_buffer.in_word_q[43]$_DFFE_PP_/D
  g_buffer[0].u_buffer.in_word_q[59]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[52]$_DFFE_PP_/D
  g_buffer[2].u_buffer.in_word_q[58]$_DFFE_PP_/D g_buffer[3].u_buffer.in_word_q[24]$_DFFE_PP_/D
  g_buffer[3].u_buffer.in_word_q[36]$_DFFE_PP_/D g_buffer[0].u_buffer.in_word_q[19]$_DFFE_PP_/D
  g_buffer[2].u_buffer.in_word_q[63]$_DFFE_PP_/D
}
set eco_delay_cell BUFx2_ASAP7_75t_R
set eco_delay_rounds 3
set eco_route_attempts 3

# fill
# decap cells where they fit, the widest first, and plain fillers in the gaps that are narrower than the smallest;
# each threshold flavour is filled from its own set
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
