# ============================================================================
# settings.tcl  Floorplan, scan and placement settings of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization      0.53
set core_aspect           1.45
set core_margin           2.16
set least_core_height     92.0
set frozen_core_width     141.264
set frozen_core_height    101.520
set macro_grid_x          0.432
set macro_grid_y          2.16
set macro_halo            2.0
set site_name             asap7sc7p5t
set signal_layers         M2-M6
set pin_layer             M5
set pin_length            0.5

set counter_table_pattern *counter*
set tag_channel           17.28
set tag_top_gap           8.64
set tag_pitch             8.64
set counter_channel       4.32

set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25

set north_port_order {
  l2_req_valid  l2_req_ready  l2_req_data*
  l2_rsp_valid  l2_rsp_id*    l2_rsp_data*
}
set south_port_order {
  scan_in*  scan_out*  scan_en  scan_mode
  bist_start  bist_done  bist_fail*
  cfg_*
  miss_valid  miss_kind*  miss_addr*  miss_credit*
  clk  rst_n
  fill_valid  fill_kind  fill_addr*  fill_beat*  fill_data*  fill_credit
  evt_*
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains           8
set scan_port_offset      0
set scan_balance          0.02
set lockup_cell           DLLx1_ASAP7_75t_R
set gate_cell             AND2x2_ASAP7_75t_R
set scan_enable_buffer    BUFx4f_ASAP7_75t_R
set scan_enable_fanout    24

# Plain flop to scan flop of the same drive, threshold and clock edge
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density         0.62

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Islands go where global placement leaves slack and no critical net runs.
# Clock gate outputs count with the slack that the timer gives them before
# the tree is built, so the islands also keep clear of the clock gates.
set spare_places          {slack}
set spare_columns         5
set spare_lines           3
set spare_island_width    3.24
set spare_min_slack       150
set spare_enough_slack    300
set spare_min_cells       40
set spare_clearance       4.32
set spare_bin             2.16
set spare_step            1.08

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_wire_layer      M5
set clock_buffers         {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer     BUFx16f_ASAP7_75t_R
set macro_clock_buffer    BUFx12f_ASAP7_75t_R
set clock_max_skew        25
set setup_margin          15
set hold_margin           10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set clock_layers          M4-M6
set layer_adjustment      0.25
set route_threads         8
# Fill goes in after routing, so the decap cells, whose M1 shapes the router
# has not seen, stay out.
set filler_cells          {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Sign-off's drop check feeds each SRAM at one point of its M4 rails, so the
# drop sits in the few V4 cuts beside it. M5 straps at half the M6 pitch and
# nearly twice the width give about four times the cuts.
set m5_strap_pitch        2.7
set m5_strap_width        0.216
set m6_strap_pitch        5.4

proc scan_excluded {name} {
  return 0
}
