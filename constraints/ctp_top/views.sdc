# ============================================================================
# views.sdc  Functional clocks for the top's timing views
# ============================================================================

# Every pin keeps its arcs in the views, scan pins too, and no pin has a
# driver. Write one view per corner, each in a session of its own.
set ctp_grade     950
set ctp_mode      func
set ctp_scan_free 1
set ctp_views     1
source [file join [file dirname [info script]] ctp_top.sdc]
