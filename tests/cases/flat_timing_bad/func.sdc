# ============================================================================
# func.sdc  Functional mode with a fabric budget the top cannot meet
# ============================================================================

set ctp_mode func
source [file join [file dirname [info script]] .. .. .. constraints ctp_top ctp_top.sdc]

# The fabric takes 1100 ps of the cycle instead of the specification's 590,
# which leaves the response registers no time.
set_input_delay -clock clk -max 1100 [get_ports {fab_rsp_valid fab_rsp_data* fab_rsp_id* fab_rsp_last}]
