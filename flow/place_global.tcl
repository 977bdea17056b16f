# ============================================================================
# place_global.tcl  First global placement, timing driven
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

load_stage 4_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_to global_timing.rpt {report_checks -path_delay max -group_path_count 5 -format full}
report_to global_setup.rpt  {check_setup -verbose}
report_to global_wns.rpt    {report_wns}
report_to global_tns.rpt    {report_tns}

save_stage 5_global
