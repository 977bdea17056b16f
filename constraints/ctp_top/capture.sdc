# ============================================================================
# capture.sdc  Scan capture mode of the top
# ============================================================================

set ctp_mode capture
source [file join [file dirname [info script]] ctp_top.sdc]
