# ============================================================================
# fabric.sdc  Functional mode with a fabric budget the top cannot meet
# ============================================================================

set ctp_mode func
source [file join [file dirname [info script]] .. .. .. constraints ctp_top ctp_top.sdc]

# The fabric takes 1100 ps of the 1176 ps cycle instead of the
# specification's 590. The budget counts from the mean clock arrival, as the
# real one does, so that the launch keeps no credit of the tree's latency.
set_input_delay {*}$core_clock -max 1100 $fabric_inputs
