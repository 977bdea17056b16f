# ============================================================================
# placed_parasitics.tcl  Netlist and estimated parasitics of the placed top
# ============================================================================

# The top has no extracted parasitics before it is routed, so its nets are
# estimated from the placement. The netlist is written from the same
# database, so that every net of the estimate is found. The kit has one set
# of wire values, so one file serves both corners.
set_thread_count 4
source flow/ctp_top/settings.tcl

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_ODB)
source $::env(RC_SCRIPT)

# Tap cells have supply pins only
write_verilog -remove_cells [list $tap_cell] $::env(FLAT_TOP_NETLIST_OUT)
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF_OUT)
