# ============================================================================
# func.sdc  Functional mode of the top
# ============================================================================

set ctp_mode func
source [file join [file dirname [info script]] ctp_top.sdc]
