# ============================================================================
# shift.sdc  Scan shift mode of the top
# ============================================================================

set ctp_mode shift
source [file join [file dirname [info script]] ctp_top.sdc]
