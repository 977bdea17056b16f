# ============================================================================
# route_eco.tcl  Last setup and hold repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

# The stage reads the database named by ECO_FROM and writes ECO_TO, so that
# the top can repeat it with each sign-off mode's constraints (MODE_SDC).
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "10_route_detail"}]
set to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "11_route_eco"}]
set report [expr {$to eq "11_route_eco" ? "route_eco" : $to}]
# With several corners loaded, the port budgets count from one register for
# both, while sign-off picks one for each corner. A hold ECO at the fast
# corner alone (ECO_CORNERS single, fast libraries) sees what sign-off sees.
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "both"}]
set ::clock_tree_built 1
load_stage $from $corners
set_thread_count $route_threads
extract_routed
report_corner_slack ${report}_slack_before.rpt

# ----------------------------------------------------------------------------
# Repair where extraction shows a miss
# ----------------------------------------------------------------------------

# A routed layout is edited only where timing asks for it, since every
# detailed route of the whole block costs several minutes.
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "extracted worst setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]

if {$setup_worst < 0 || $hold_worst < 0} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold  -hold_margin  [expr {$hold_margin / 2.0}]
  detailed_placement

  # Nets of new, resized or moved cells lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] &&
        $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "ECO touches [dict size $touched] nets"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $report_dir/${report}_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

save_stage $to

report_routed_timing $report
