# ============================================================================
# power.tcl  Partition power grid with supply pins on M6
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply rails run along M4. The core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}
save_stage 3_power
