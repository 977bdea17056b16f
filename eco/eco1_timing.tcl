# ============================================================================
# eco1_timing.tcl  Setup and hold of a routed top in one mode
# ============================================================================

source flow/common.tcl
source [file join [file dirname [info script]] eco1_settings.tcl]

# One session for each mode and corner, as sign-off times them. Slack is in
# ps, the kit's Liberty time unit.
set_thread_count $eco_threads

set layout $::env(ECO_TIMING_DB)
set tag    $::env(ECO_TIMING_TAG)
set mode   $::env(MODE_NAME)
set corner $::env(ECO_CORNER)

set ::clock_tree_built 1
read_libraries
read_db $layout
read_mode_constraints constraints/$level/$mode.sdc

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set summary [open $report_dir/timing_${tag}_${mode}_$corner.txt w]
puts $summary [format "%-12s %-8s %-5s %10.1f %12.1f %10.1f %12.1f" \
  $tag $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary

# Worst paths, and those through the pins that the ECO rewires
set base $report_dir/timing_${tag}_${mode}_$corner
report_checks -path_delay max -group_path_count 3 > $base.rpt
report_checks -path_delay min -group_path_count 3 > ${base}_hold.rpt
set partition_pins [get_pins -quiet u_slice*/$eco_partition_pin]
report_checks -path_delay max -through $partition_pins -group_path_count 4 -fields {fanout cap slew} > ${base}_prefetch.rpt
report_checks -path_delay min -through $partition_pins -group_path_count 4 -fields {fanout cap slew} > ${base}_prefetch_hold.rpt
set read_pins [get_pins -quiet $eco_rdata_register*/D]
report_checks -path_delay max -to $read_pins -group_path_count 8 > ${base}_read.rpt
report_checks -path_delay min -to $read_pins -group_path_count 8 > ${base}_read_hold.rpt
