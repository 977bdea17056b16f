# ============================================================================
# settings.tcl  Floorplan, power, scan and placement settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set outline_ratio         6.0
set core_margin           2.16

# The wires along the strip set its height. Cells may fill at most 40% of it.
set strip_height          21.60
set strip_utilization     0.40

set partition_gap         2.16
set north_strip_height    2.16
set channel_width         4.32
set centre_channel_width  11.664
set macro_grid_x          0.432
set macro_grid_y          2.16
set macro_halo            1.08
set partition_halo        2.16
set macro_gap             2.16
set site_name             asap7sc7p5t
set signal_layers         M2-M7
set partitions            {u_slice0 u_slice1 u_slice2 u_slice3}
set partition_orient      R0
set filter_pattern        *u_filter*
set fill_buffer_pattern   *u_fill_buffer*
set fill_buffer_lane      17.28
set pin_column_keepout    0.05

set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set north_pin_layer       M5
set south_pin_layer       M5
set west_pin_layer        M4
set pin_length            0.5
set centre_pin_pitch      0.384
set west_pin_pitch        0.192

set l2_port_order {
  l2_req_valid  l2_req_ready  l2_req_data
  l2_rsp_valid  l2_rsp_id     l2_rsp_data
}
set l2_port_widths {
  l2_req_valid 1  l2_req_ready 1  l2_req_data 64
  l2_rsp_valid 1  l2_rsp_id    8  l2_rsp_data 64
}
set centre_port_order {
  fab_req_valid  fab_req_ready  fab_req_addr*  fab_req_id*
  clk  rst_n  scan_en  scan_mode
  fab_rsp_valid  fab_rsp_ready  fab_rsp_data*  fab_rsp_id*  fab_rsp_last
}
set west_port_order {
  jtag_tck  jtag_trst_n  jtag_tms  jtag_tdi  jtag_tdo
  apb_pclk  apb_presetn  apb_psel  apb_penable  apb_pwrite  apb_paddr*  apb_pwdata*
  apb_prdata*  apb_pready  apb_pslverr
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set m5_strap_pitch        5.4
set macro_m5_strap_width  0.216
set macro_m5_strap_pitch  2.7
set m6_strap_pitch        5.4
set m7_strap_width        0.544
set m7_strap_pitch        10.8
set partition_m7_strap_pitch 2.7
set m8_strap_width        2.0
set m8_strap_pitch        6.0
set m8_strap_spacing      1.0
set m9_strap_width        2.0
set m9_strap_spacing      1.0
set m9_strap_pitch        6.25
set m6_m7_cut_pitch       0.078
set m8_m9_cut_pitch       0.114

set bump_pitch            50.0
set bump_rows             2
set bump_pad              16.0
set bump_point_step       1.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains           8
set scan_port_offset      32
set scan_balance          0.02
set lockup_cell           DLLx1_ASAP7_75t_R
set gate_cell             AND2x2_ASAP7_75t_R
set scan_enable_buffer    BUFx4f_ASAP7_75t_R
set scan_enable_fanout    24

proc scan_twin {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# The TAP is not scanned, so that BIST stays reachable in test. The first
# stage of a synchronizer stays plain, so that no chain ends on it.
proc scan_excluded {name} {
  expr {[string match u_tap.* $name] || [string match *stage1_q* $name]}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density         0.55

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_places          {strip regfile walker config}
set spare_island_width    3.24
set spare_island_gap      2.16
set spare_strip_islands   4
set spare_regfile_islands 2
set spare_regfile_pattern u_regfile.*
set spare_walker_pattern  u_walker.*
set spare_config_pins     cfg_*

# ----------------------------------------------------------------------------
# Global route estimate
# ----------------------------------------------------------------------------
set route_adjustment      0.25

# ----------------------------------------------------------------------------
# Drop estimate
# ----------------------------------------------------------------------------

# Each partition draws 12 mW in its macros and about 25 mW in its logic, the
# latter taken from its placed database at default activity.
set ir_supply             0.63
set ir_scale              1.25
set ir_partition_power    0.037
set ir_macro_power {
  fakeram7_256x32     0.0012
  fakeregfile_128x64  0.0015
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_wire_layer      M5
set clock_root_buffer     BUFx16f_ASAP7_75t_R
set clock_trunk_buffer    BUFx16f_ASAP7_75t_R
set clock_tap_buffer      BUFx12f_ASAP7_75t_R
set clock_buffers         {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_delay_buffer    BUFx4f_ASAP7_75t_R
set clock_balance_step    12
set clock_max_skew        25
set setup_margin          15
set hold_margin           10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set clock_layers          M4-M7
set layer_adjustment      0.25
set route_threads         8
set filler_cells          {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
