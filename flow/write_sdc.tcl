# ============================================================================
# write_sdc.tcl  Hand-off constraints of one mode on the final layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The mode files source shared ones and place their port budgets against
# the built tree on extracted wires, so each mode is written out resolved,
# one session a mode. A grade suffix (_950) writes that grade's file.
set mode  $::env(MODE_NAME)
set grade [expr {[info exists ::env(MODE_GRADE)] ? $::env(MODE_GRADE) : ""}]
set ::clock_tree_built 1
read_libraries
read_db $result_dir/final.odb
read_mode_constraints constraints/$level/$mode$grade.sdc
write_sdc -no_timestamp $result_dir/handoff/${level}_$mode$grade.sdc
