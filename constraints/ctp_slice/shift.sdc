# ============================================================================
# shift.sdc  Scan shift mode of the partition
# ============================================================================

set ctp_mode shift
source [file join [file dirname [info script]] ctp_slice.sdc]
