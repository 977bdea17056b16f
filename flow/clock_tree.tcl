# ============================================================================
# clock_tree.tcl  Clock tree, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

load_stage 7_detail both
set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so the top sees one known
# load and drive at each pin.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts every macro on a separate macro tree, which clocks
# the SRAMs well before the registers and costs hold buffers on every SRAM
# input. Their clock pins are taken off here and hung on the register tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set term [$inst findITerm clk]
    lappend macro_clocks $term
    $term disconnect
  }
}
puts "clock pins of [llength $macro_clocks] macros taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# Each SRAM gets a buffer of its own on the branch net that feeds the
# nearest leaf buffer, so it is clocked with the registers that talk to it.
# Its clock pin takes 25 fF, which would slow a shared leaf by 80 ps.
proc leaf_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "CLK"} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

set leaves [leaf_buffers]
set index 0
foreach term $macro_clocks {
  lassign [$term getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch [[$best findITerm A] getNet]
  $term connect $branch
  set macro [[$term getInst] getName]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro/clk] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
  puts [format "%-45s under %-20s beside %s" $macro [$branch getName] [$best getName]]
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_to clock_skew.rpt    {report_clock_skew}
report_to clock_latency.rpt {report_clock_latency -include_internal_latency}
report_to clock_tree_wns_before.rpt {report_worst_slack -max; report_worst_slack -min}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# fakeram inputs need about 50 ps of hold at every corner, so most hold cells
# land on the SRAM inputs.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_to clock_timing.rpt {report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew}}
report_to clock_hold.rpt   {report_checks -path_delay min -group_path_count 10 -format full -fields {fanout cap slew}}
report_corner_slack clock_slack.rpt
report_to clock_area.rpt   {report_design_area}
report_to clock_checks.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage 8_clock
