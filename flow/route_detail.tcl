# ============================================================================
# route_detail.tcl  Detailed routing and extracted timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

set ::clock_tree_built 1
load_stage 9_route_global both

# Routing results repeat exactly only at a fixed thread count.
set_thread_count $route_threads

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Extraction drops the router's patches, so the layout is saved first.
save_stage 10_route_detail

report_routed_timing route_detail
