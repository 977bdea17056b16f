# ============================================================================
# eco1_settings.tcl  Registers, spares and limits of the ECO 1 layout
# ============================================================================

# ----------------------------------------------------------------------------
# Registers of release 1.1 that the change reads
# ----------------------------------------------------------------------------
set eco_control_register    u_regfile.control_q
set eco_prefetch_register   u_regfile.prefetch_en_q
set eco_reset_register      u_reset_ctrl.core_rst_q
set eco_valid_register      u_apb_bridge.access_q
set eco_write_register      u_apb_bridge.write_q
set eco_index_register      u_apb_bridge.index_q
set eco_index_width         10
set eco_wdata_register      u_apb_bridge.wdata_q
set eco_rdata_register      u_apb_bridge.rdata_hold_q
set eco_clock_registers     u_regfile.*

# ----------------------------------------------------------------------------
# Register map of release 1.2
# ----------------------------------------------------------------------------
set eco_index_id            0
set eco_index_control       1
set eco_disable_lsb         4
set eco_id_flip_bits        {0 1}
set eco_partition_pin       cfg_prefetch_en

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The walker's island is kept for fixes in the walker.
set eco_islands             {regfile* strip* config_*}
set eco_repeater            BUFx2_ASAP7_75t_R
set eco_repeater_reach      200.0
set eco_launch_length       50.0

# ----------------------------------------------------------------------------
# Checks and routing
# ----------------------------------------------------------------------------
set eco_vectors             256
set eco_seed                11
set eco_cone_depth          8
set eco_threads             4
