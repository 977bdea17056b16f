# ============================================================================
# report_modes.tcl  Setup and hold in one sign-off mode
# ============================================================================

source flow/common.tcl

# One session for each mode, since constraints read later would add to those
# of the mode before. Slack is in ps, the kit's Liberty time unit.
set stage $::env(MODE_STAGE)
set mode  $::env(MODE_NAME)
set grade [expr {[info exists ::env(MODE_GRADE)] ? $::env(MODE_GRADE) : ""}]

# A routed stage is timed on its built tree and extracted wires, at the
# corner whose libraries are given.
set routed [expr {[info exists ::env(MODE_ROUTED)] && $::env(MODE_ROUTED)}]
set ::clock_tree_built $routed
read_libraries
read_db $result_dir/$stage.odb
read_sdc constraints/$level/$mode$grade.sdc
source $::env(RC_SCRIPT)
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_routed
} else {
  estimate_parasitics -placement
}

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set summary [open $report_dir/modes_${stage}_$mode.txt w]
puts $summary [format "%-8s %10.1f %12.1f %10.1f %12.1f" $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
report_checks -path_delay max -group_path_count 3 > $report_dir/modes_${stage}_$mode.rpt
report_checks -path_delay min -group_path_count 3 > $report_dir/modes_${stage}_${mode}_hold.rpt
