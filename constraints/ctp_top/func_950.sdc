# ============================================================================
# func_950.sdc  Functional mode of the top, 950 MHz grade
# ============================================================================

set ctp_grade 950
set ctp_mode  func
source [file join [file dirname [info script]] ctp_top.sdc]
