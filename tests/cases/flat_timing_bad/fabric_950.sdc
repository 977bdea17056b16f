# ============================================================================
# fabric_950.sdc  Grade's functional mode with an unmeetable fabric budget
# ============================================================================

set ctp_grade 950
set ctp_mode  func
source [file join [file dirname [info script]] .. .. .. constraints ctp_top ctp_top.sdc]

# The fabric takes 1000 ps of the 1052 ps cycle instead of the grade's 528.
# The budget counts from the mean clock arrival, as the real one does, so
# that the launch keeps no credit of the tree's latency.
set_input_delay {*}$core_clock -max 1000 $fabric_inputs
