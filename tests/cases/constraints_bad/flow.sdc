# ============================================================================
# flow.sdc  Partition constraints with a port that does not exist
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints ctp_slice flow.sdc]
set_input_delay 100 -clock clk [get_ports l2_request_data*]
