# ============================================================================
# flow.sdc  Functional clock for the flow, scan controls free
# ============================================================================

# With scan_en and scan_mode free, the flow repairs hold on the shift paths
# too. Sign-off holds them by case analysis in each mode. The layout is
# closed at the 950 MHz grade's period and signed off at both grades.
set ctp_grade     950
set ctp_mode      func
set ctp_scan_free 1
source [file join [file dirname [info script]] ctp_slice.sdc]
