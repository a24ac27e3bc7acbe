# libraries
set vt_flavors {RVT LVT}
set macro_lefs {}
set macro_libraries {SS {} TT {} FF {}}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set clock_gating {}

# floorplan
set site asap7sc7p5t
set row_height 0.27
set core_utilization 0.58
set utilization_growth 0.06
set die_aspect 2.0
set core_margin 1.08
set die_width_step 0.432
set die_height_step 0.54

# the outline of release 1.3, which the top's floorplan and the integrator's views take
set outline_width 108.0
set outline_height 54.0
set lane_count 0
set lane_masters {}
set macro_orientations {}

# routing layers
set signal_layers M2-M6
set clock_layers M5-M6
set top_routing_layer M6

# pins
set pin_layers {west M4 east M4}
set pin_groups {
  west {
    {0.02 0.30 in_data in_valid}
    {0.32 0.42 run cfg_gain}
    {0.44 0.92 upd_strobe upd_fcw upd_phase upd_delay}
    {0.93 0.99 scan_mode scan_en scan_in scan_out}
  }
  east {
    {0.06 0.44 out_data out_valid}
    {0.50 0.50 clk_core}
    {0.53 0.56 sync_in rst_n}
  }
}

# power grid
set rail_width 0.018
set power_grids {
  core {
    kind core
    pins M6
    straps {
      M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
      M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
    }
    connections {M1 M2 {} M2 M5 {} M5 M6 {}}
  }
}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo {2.0 2.0}

# scan
set scan_chain_count 8
set scan_pin_edge west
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
set scan_lane_order {}
set scan_enable_fanout 24

# placement
set place_density 0.68
set east_modules {}
set setup_margin 40
set reported_paths 20

# synthesis
set equivalence_cut_nets {gen_channel*.total*}

# spare cells, planned in the floorplan document; the first clusters sit in the control logic, the rest spread over
# the registers
set spare_prefix spare_
set spare_clusters 16
set spare_cluster_width 4.0
set spare_max_distance 20.0
set spare_register_masters {^(SDF|DFF)}
set spare_cover_masters {^(SDF|DFF|ICG)}
set spare_cluster_spread 8.0
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_control_groups {
  clock_stop {{^u_clocks\.}}
  control {{^u_control\.} {^run_q} {^reset} {^sync_pulse} {^in_valid_q}}
  update_copies {{^upd_} {^delay} {^cfg_gain_q}}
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
  ICGx4_ASAP7_75t_R 1 {}
}

# clock tree
set timing_corners {slow SS fast FF}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 45
set clock_gate_pattern u_clocks.u_gate_*.u_icg
set clock_root_pattern $clock_gate_pattern
# the gain queue's own gate on the ungated branch; its tree is built first, so that the branch tree sees its depth
set clock_inner_pattern {*clockgate*}
set clock_port_tree 0
set hold_margin 12
set shift_constraints ""
set clock_balance {}

# routing
set routing_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.15}
set route_slack_floor -10
set antenna_margin 10

# eco on the routed database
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
