# ============================================================================
# ir_estimate.tcl  Static drop of the top's grid from its bumps
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $result_dir/7_detail.odb
read_sdc $::env(FLOW_SDC)
source $::env(RC_SCRIPT)

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

# Partitions and macros draw the specification's figures at the analysis
# scale. The top's own cells keep the power computed at default activity.
foreach name $partitions {
  set_pdnsim_inst_power -inst $name -power [expr {$ir_scale * $ir_partition_power}]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_scale * [dict get $ir_macro_power $master]}]
  }
}
report_to ir_power.rpt {report_power}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# One source a bump, the size of its pad, from the power grid step's list
set bumps [open $report_dir/bumps.rpt]
set files [dict create]
while {[gets $bumps line] >= 0} {
  lassign $line net x y
  if {![dict exists $files $net]} {
    dict set files $net [open $result_dir/bumps_$net.vsrc w]
  }
  puts [dict get $files $net] [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad [expr {$net eq "VDD" ? $ir_supply : 0.0}]]
}
close $bumps
dict for {net file} $files {
  close $file
}

set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $result_dir/bumps_$net.vsrc -voltage_file $report_dir/ir_$net.csv
}
