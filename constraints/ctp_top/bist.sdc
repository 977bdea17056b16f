# ============================================================================
# bist.sdc  Memory BIST mode of the top
# ============================================================================

set ctp_mode bist
source [file join [file dirname [info script]] ctp_top.sdc]
