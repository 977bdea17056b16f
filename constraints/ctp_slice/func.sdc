# ============================================================================
# func.sdc  Functional mode of the partition
# ============================================================================

set ctp_mode func
source [file join [file dirname [info script]] ctp_slice.sdc]
