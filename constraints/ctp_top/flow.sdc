# ============================================================================
# flow.sdc  Functional clocks for the flow, scan controls free
# ============================================================================

# With scan_en and scan_mode free, the flow repairs hold on the shift paths
# too. Sign-off holds them by case analysis in each mode. The layout is
# closed at the 950 MHz grade's period and signed off at both grades.
set ctp_grade     950
set ctp_mode      func
set ctp_scan_free 1
source [file join [file dirname [info script]] ctp_top.sdc]

# In the assembled block the port budgets count from the mean clock arrival
# over the partitions' registers too, which lies 21 ps (FF) to 38 ps (SS)
# before the top's own mean, and the walker's fabric registers are clocked
# late in quarter 2. Hold there binds at FF, so the flow repairs it 15 ps
# beyond the budget, on top of its own hold margin. More costs the setup of
# the response ID's decode, which the same padding delays.
set_input_delay {*}$core_clock -min -15 $fabric_inputs
