# ============================================================================
# route_estimate.tcl  Global route of the placed top, overflow and slack
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Timed in the functional mode as sign-off reads it, with scan held off
read_libraries
read_db $result_dir/7_detail.odb
read_sdc $::env(FLOW_SDC)
source $::env(RC_SCRIPT)
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt -allow_congestion

estimate_parasitics -global_routing
report_to route_timing.rpt {report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew}}
report_to route_wns.rpt    {report_wns}
report_to route_tns.rpt    {report_tns}

# Each listed gcell edge gives its usage over capacity as congestion:N.
set edges    0
set overflow 0
set congestion [open $report_dir/route_congestion.rpt]
while {[gets $congestion line] >= 0} {
  if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
    incr edges
    incr overflow $tracks
  }
}
close $congestion

set report [open $report_dir/route_estimate.rpt w]
puts $report [format "overflow  %6d tracks in %d congested gcells" $overflow $edges]
close $report
