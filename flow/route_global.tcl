# ============================================================================
# route_global.tcl  Global routing and timing on its wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

set ::clock_tree_built 1
load_stage 8_clock both

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
report_to route_global_overflow.rpt {check_routability}

estimate_parasitics -global_routing
report_corner_slack route_global_slack_before.rpt

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_corner_slack route_global_slack.rpt
report_to route_global_timing.rpt {report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew}}
report_to route_global_hold.rpt   {report_checks -path_delay min -corner fast -group_path_count 10 -format full -fields {fanout cap slew}}
report_to route_global_checks.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage 9_route_global
