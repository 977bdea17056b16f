# ============================================================================
# fill.tcl  Filler cells in every row gap, final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FILL_FROM)] ? $::env(FILL_FROM) : "11_route_eco"}]

filler_placement $filler_cells
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

report_to fill_area.rpt {report_design_area}

save_stage 12_fill
write_db  $result_dir/final.odb
write_def $result_dir/final.def
