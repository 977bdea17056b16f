# ============================================================================
# abstract.tcl  LEF, parasitics and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Each corner's view is written in a session of its own: with several corners
# loaded, every view takes the slow clock-to-output. The view is timed from
# an SDC without a driver on the clock pin, which the model would count into
# every arc.
set corner $::env(FLOW_CORNER)
set ::env(FLOW_SDC) $::env(VIEWS_SDC)
set ::clock_tree_built 1
load_stage final
extract_routed
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$level.lef
}

# The kit has one set of extraction rules, so the three corners' files carry
# the same parasitics.
write_spef $result_dir/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $result_dir/${level}_$corner.lib
