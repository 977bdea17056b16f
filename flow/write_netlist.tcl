# ============================================================================
# write_netlist.tcl  Verilog netlist of a stage database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

set stage [expr {[info exists ::env(FLOW_NETLIST_STAGE)] ? $::env(FLOW_NETLIST_STAGE) : "5_global"}]
read_db $result_dir/$stage.odb

# Tap cells have supply pins only, so they are left out of the netlist.
write_verilog -remove_cells [list $tap_cell] $result_dir/$stage.v
