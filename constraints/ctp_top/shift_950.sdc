# ============================================================================
# shift_950.sdc  Scan shift mode of the top, 950 MHz grade
# ============================================================================

set ctp_grade 950
set ctp_mode  shift
source [file join [file dirname [info script]] ctp_top.sdc]
