# ============================================================================
# capture.sdc  Scan capture mode of the partition
# ============================================================================

set ctp_mode capture
source [file join [file dirname [info script]] ctp_slice.sdc]
