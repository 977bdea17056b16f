# ============================================================================
# place_detail.tcl  Repair, legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

load_stage 6_spares

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_to placed_timing.rpt {report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew}}
report_to placed_internal.rpt {report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -format full -fields {fanout cap slew}}
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_to placed_timing_$name.rpt "report_checks -path_delay max -from \[get_clocks $name\] -to \[get_clocks $name\] -group_path_count 10 -format full -fields {fanout cap slew}"
}
report_to placed_hold.rpt   {report_checks -path_delay min -group_path_count 5 -format full}
report_to placed_wns.rpt    {report_wns}
report_to placed_tns.rpt    {report_tns}
report_to placed_checks.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to placed_area.rpt   {report_design_area}

# Threshold mix, taps and macros left out
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] &&
      [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $report_dir/placed_vt.rpt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "all %7d" $total]
close $report

save_stage 7_detail
