# ============================================================================
# bist.sdc  Memory BIST mode of the partition
# ============================================================================

set ctp_mode bist
source [file join [file dirname [info script]] ctp_slice.sdc]
