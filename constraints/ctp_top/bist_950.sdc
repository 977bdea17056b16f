# ============================================================================
# bist_950.sdc  Memory BIST mode of the top, 950 MHz grade
# ============================================================================

set ctp_grade 950
set ctp_mode  bist
source [file join [file dirname [info script]] ctp_top.sdc]
