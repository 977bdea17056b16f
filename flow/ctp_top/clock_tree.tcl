# ============================================================================
# clock_tree.tcl  Top clock trunk, register trees and repair
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 7_detail both
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, also where it only passes to
# a partition's pin. The L2 ports' buffers stand in the north rows beside
# their pins.
buffer_ports -inputs -outputs
detailed_placement

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc place_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets and cells share no name, since a Verilog netlist cannot hold both.
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

# Every load of clk is taken off the port's net here. Partition clock pins go
# to a tap of their own under each partition, all other loads to the tap of
# their quarter of the strip.
set clock_net  [$block findNet clk]
set port_x     [microns [[[lindex [$clock_net getBTerms] 0] getBBox] xCenter]]
set partition_pins {}
set register_pins  {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[lsearch -exact $partitions [$inst getName]] >= 0} {
    lappend partition_pins $term
  } else {
    lappend register_pins $term
  }
  $term disconnect
}
if {[llength $partition_pins] != [llength $partitions]} {
  error "found [llength $partition_pins] partition clock pins on clk"
}

# Quarter borders lie halfway between neighbouring partition clock pins.
set pin_x {}
foreach name $partitions {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  lappend pin_x [microns $x]
  set pin_y [microns $y]
}
set borders {}
for {set index 1} {$index < [llength $pin_x]} {incr index} {
  lappend borders [expr {([lindex $pin_x [expr {$index - 1}]] + [lindex $pin_x $index]) / 2.0}]
}

proc quarter_of {x} {
  set quarter 0
  foreach border $::borders {
    if {$x >= $border} {
      incr quarter
    }
  }
  return $quarter
}

foreach quarter {0 1 2 3} {
  set quarter_pins($quarter) {}
  set quarter_sum($quarter)  0.0
}
# A scan flop or lockup latch keeps the quarter that the scan stitch chose,
# since its chain has a lockup latch only where that quarter changes.
foreach term $register_pins {
  lassign [$term getAvgXY] found x y
  set quarter [quarter_of [microns $x]]
  set kept [odb::dbIntProperty_find [$term getInst] clock_quarter]
  if {$kept ne "NULL"} {
    set quarter [$kept getValue]
  }
  lappend quarter_pins($quarter) $term
  set quarter_sum($quarter) [expr {$quarter_sum($quarter) + [microns $x]}]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs along the middle of the strip: a root beside the port, one
# branch buffer for each half between its two partitions, and under it the
# partition taps and the quarter taps of the strip.
set trunk_y [expr {$core_margin + $strip_height / 2.0}]
set tap_y   [expr {$core_margin + $strip_height - 2.0}]

set root [place_cell $clock_root_buffer clk_trunk_root $port_x [expr {$core_margin + 1.0}]]
connect $root A $clock_net
set root_net [new_net clknet_trunk_root]
connect $root Y $root_net

set quarter_taps {}
set partition_taps {}
foreach half {0 1} {
  set left  [expr {2 * $half}]
  set right [expr {2 * $half + 1}]
  set branch_x [expr {([lindex $pin_x $left] + [lindex $pin_x $right]) / 2.0}]
  set branch [place_cell $clock_trunk_buffer clk_trunk_branch_$half $branch_x $trunk_y]
  connect $branch A $root_net
  set branch_net [new_net clknet_trunk_branch_$half]
  connect $branch Y $branch_net

  foreach quarter [list $left $right] {
    set name [lindex $partitions $quarter]
    set tap [place_cell $clock_tap_buffer clk_tap_$name [lindex $pin_x $quarter] $tap_y]
    connect $tap A $branch_net
    set tap_net [new_net clknet_tap_$name]
    connect $tap Y $tap_net
    [[$block findInst $name] findITerm clk] connect $tap_net
    lappend partition_taps $tap

    set count [llength $quarter_pins($quarter)]
    set centre_x [expr {$count ? $quarter_sum($quarter) / $count : [lindex $pin_x $quarter]}]
    set tap [place_cell $clock_tap_buffer clk_tap_quarter_$quarter $centre_x $trunk_y]
    connect $tap A $branch_net
    set tap_net [new_net clknet_tap_quarter_$quarter]
    connect $tap Y $tap_net
    foreach term $quarter_pins($quarter) {
      $term connect $tap_net
    }
    lappend quarter_taps $tap
    puts [format "quarter %d: %4d clock pins, tap at x %.1f um" $quarter $count $centre_x]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder works only on the nets it is given. The nets behind the
# clock gates are built first, so that the second pass, over the quarter taps
# and the two slow clocks, counts their delay as the gates' insertion and
# balances gated against free registers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_tap_buffer \
  -max_skew $clock_max_skew
puts "[llength [get_cells -quiet clkbuf*]] tree buffers behind [llength $gated_nets] clock gates"

set tree_nets {}
foreach tap $quarter_taps {
  lappend tree_nets [[[$tap findITerm Y] getNet] getName]
}
lappend tree_nets apb_pclk jtag_tck
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_tap_buffer \
  -max_skew $clock_max_skew
puts "[llength [get_cells -quiet clkbuf*]] tree buffers in all"
detailed_placement

# ----------------------------------------------------------------------------
# Balance against the partitions
# ----------------------------------------------------------------------------

# The partition's own tree stands in its timing view as the insertion delay
# of its clock pin (max_clock_tree_path), which depends on the pin's slew.
proc view_insertion {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set arc [string first max_clock_tree_path $text [string first {pin("clk")} $text]]
  regexp -start $arc {cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"\)} $text -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]*)"\)} $text -> slews
  list [split $slews ,] [split $values ,]
}

proc interpolate {table x} {
  lassign $table xs ys
  for {set index 1} {$index < [llength $xs]} {incr index} {
    if {$x <= [lindex $xs $index] || $index == [llength $xs] - 1} {
      set x0 [lindex $xs [expr {$index - 1}]]
      set x1 [lindex $xs $index]
      set y0 [lindex $ys [expr {$index - 1}]]
      set y1 [lindex $ys $index]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

set view_table [view_insertion [lindex [lsearch -all -inline $::env(MACRO_LIB_FILES) *ctp_slice_slow.lib] 0]]

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Top registers on each partition's links: the start and end of the worst
# path to each end through its pins, other than the clock, scan and L2 pins.
# The constraints, section 5.3, ask that the partition's port registers
# arrive with these.
proc link_registers {name} {
  set links {}
  foreach pin [get_pins $name/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![regexp {^(clk|scan_|l2_)} $port]} {
      lappend links $pin
    }
  }
  set found [dict create]
  foreach path_end [find_timing_paths -through $links -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $::partitions $cell] >= 0} {
        continue
      }
      set clock_pin [get_pins -quiet $cell/CLK]
      if {![llength $clock_pin]} {
        set clock_pin [get_pins -quiet $cell/*clk]
      }
      if {![llength $clock_pin]} {
        error "link register $cell of $name has no clock pin"
      }
      dict set found [get_full_name $clock_pin] 1
    }
  }
  if {![dict size $found]} {
    error "no top registers found on the links of $name"
  }
  get_pins [dict keys $found]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

estimate_parasitics -placement
foreach name $partitions {
  set link_pins($name) [link_registers $name]
  puts "[llength $link_pins($name)] top registers on the links of $name"
}

# Mean clock arrival at the core registers of each quarter, at the top's
# registers on each partition's links, and at the registers inside each
# partition, at the slow corner (the later of the two loaded)
proc arrivals {} {
  estimate_parasitics -placement
  foreach quarter {0 1 2 3} {
    set sum($quarter)   0.0
    set count($quarter) 0
  }
  foreach pin [all_registers -clock clk -clock_pins] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set quarter [quarter_of [microns $x]]
    set sum($quarter) [expr {$sum($quarter) + [get_property $pin arrival_max_rise]}]
    incr count($quarter)
  }
  set result {}
  foreach quarter {0 1 2 3} name $::partitions {
    set pin    [get_pins $name/clk]
    set slew   [get_property $pin slew_max_rise]
    set inside [expr {[get_property $pin arrival_max_rise] + [interpolate $::view_table $slew]}]
    set links  [mean_arrival $::link_pins($name)]
    lappend result [expr {$count($quarter) ? $sum($quarter) / $count($quarter) : $inside}] $links $inside
  }
  return $result
}

# Each partition's clock pin is delayed by buffers ahead of its tap until its
# registers arrive within one balance step of the top's registers on its
# links. A quarter whose registers arrive more than a step before the mean of
# the partitions is delayed ahead of its tap, so that no quarter is early
# against the partitions; a late quarter (the walker's) delays nothing.
set delay_index 0
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  set figures [arrivals]
  set partition_mean 0.0
  foreach {registers links inside} $figures {
    set partition_mean [expr {$partition_mean + $inside / 4.0}]
  }
  set late_taps {}
  foreach {registers links inside} $figures quarter {0 1 2 3} {
    puts [format "round %d quarter %d: registers %.1f ps, link registers %.1f ps, partition %.1f ps" \
            $round $quarter $registers $links $inside]
    if {$links - $inside >= $clock_balance_step} {
      lappend late_taps [lindex $partition_taps $quarter]
    } elseif {$inside - $links >= $clock_balance_step} {
      puts [format "quarter %d: the partition arrives %.1f ps after its link registers" $quarter \
              [expr {$inside - $links}]]
    }
    if {$partition_mean - $registers >= $clock_balance_step} {
      lappend late_taps [lindex $quarter_taps $quarter]
    }
  }
  foreach tap $late_taps {
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$tap getName]/A] \
      -buffer_name clk_delay_$delay_index -net_name clknet_delay_$delay_index \
      -location [list [microns $x] [microns $y]]
    incr delay_index
    set changed 1
  }
  if {!$changed} {
    break
  }
  detailed_placement
}
foreach {registers links inside} [arrivals] quarter {0 1 2 3} {
  puts [format "balanced quarter %d: registers %.1f ps, link registers %.1f ps, partition %.1f ps, gap %+.1f ps" \
          $quarter $registers $links $inside [expr {$inside - $links}]]
}
puts "$delay_index delay buffers balance the partitions against their links"

# In shift the tester pulses apb_pclk with clk, and the APB registers feed
# core registers and the west quarter's chains. Their tree is delayed at its
# root to the west quarter's mean arrival, so that hold holds across them.
set west_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {[quarter_of [microns $x]] == 0} {
    lappend west_pins $pin
  }
}
set apb_pins [all_registers -clock apb_pclk -clock_pins]
set apb_root [get_pins -of_objects [get_nets apb_pclk] -filter "direction == input"]
set apb_delays 0
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set west [mean_arrival $west_pins]
  set apb  [mean_arrival $apb_pins]
  puts [format "round %d: apb_pclk registers %.1f ps, west quarter %.1f ps" $round $apb $west]
  if {$west - $apb < $clock_balance_step} {
    break
  }
  set location [lrange [[sta::sta_to_db_pin [lindex $apb_root 0]] getAvgXY] 1 2]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $apb_root \
    -buffer_name apb_delay_$apb_delays -net_name clknet_apb_delay_$apb_delays \
    -location [lmap value $location {microns $value}]
  # The new buffer, named with a number appended, now drives the old root.
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $apb_root 0]] -filter "direction == output"]
  set apb_root [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  incr apb_delays
}
detailed_placement
puts "$apb_delays delay buffers bring apb_pclk to the west quarter"

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

# The chains were stitched by place before the tree existed, and most links
# joined flops under different leaf buffers, whose skew then cost a hold
# buffer on one link in four. Each run of a chain between its ends and
# lockup latches is put in order again, leaf by leaf, with its first and last
# flop kept, so that chain lengths, lockups and the chain report stay valid.
proc scan_next {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return $term
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Nearest neighbour through the flops of one leaf, from a place
proc leaf_path {flops from} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
      set gap [distance $from [centre_of $flop]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set from [centre_of $flop]
    set flops [lreplace $flops $best $best]
  }
  return $path
}

# A run keeps its first and last flop. Leaves are taken nearest first, and
# the leaf of the last flop comes last.
proc tree_order {run} {
  set first [lindex $run 0]
  set last  [lindex $run end]
  set groups [dict create]
  foreach flop [lrange $run 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set order [list $first]
  set from [centre_of $first]
  set leaf [[[$first findITerm CLK] getNet] getName]
  while {[dict size $groups]} {
    if {![dict exists $groups $leaf] || ($leaf eq $last_leaf && [dict size $groups] > 1)} {
      set leaf ""
      set best_distance 1e30
      dict for {name flops} $groups {
        if {$name eq $last_leaf && [dict size $groups] > 1} {
          continue
        }
        foreach flop $flops {
          set gap [distance $from [centre_of $flop]]
          if {$gap < $best_distance} {
            set leaf $name
            set best_distance $gap
          }
        }
      }
    }
    set path [leaf_path [dict get $groups $leaf] $from]
    lappend order {*}$path
    set from [centre_of [lindex $path end]]
    dict unset groups $leaf
  }
  lappend order $last
  return $order
}

proc same_leaf_links {run} {
  set count 0
  set length 0
  for {set index 1} {$index < [llength $run]} {incr index} {
    set previous [lindex $run [expr {$index - 1}]]
    set flop     [lindex $run $index]
    if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
      incr count
    }
    incr length [distance [centre_of $previous] [centre_of $flop]]
  }
  list $count $length
}

set old_links {}
set report [open $report_dir/scan_reorder.rpt w]
puts $report [format "%-6s %6s %14s %14s %12s %12s" chain links "leaf before" "leaf after" "um before" "um after"]
set totals {0 0 0 0 0}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$chain + $scan_port_offset}]
  set term [scan_next [[$block findBTerm "scan_in\[$port\]"] getNet]]
  set runs {}
  set run  {}
  while {$term ne ""} {
    set inst [$term getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend runs $run
      set run {}
      set next [[$inst findITerm Q] getNet]
    } else {
      lappend run $inst
      set next [[$inst findITerm QN] getNet]
    }
    set term [scan_next $next]
  }
  if {[llength $run]} {
    error "chain $port does not end in its end latch"
  }

  set links 0
  set before {0 0}
  set after  {0 0}
  foreach run $runs {
    incr links [expr {[llength $run] - 1}]
    set before [lmap a $before b [same_leaf_links $run] {expr {$a + $b}}]
    if {[llength $run] < 4} {
      set after [lmap a $after b [same_leaf_links $run] {expr {$a + $b}}]
      continue
    }
    set order [tree_order $run]
    for {set index 1} {$index < [llength $order]} {incr index} {
      set input [[lindex $order $index] findITerm SI]
      lappend old_links [[$input getNet] getName]
      $input disconnect
      $input connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    }
    set after [lmap a $after b [same_leaf_links $order] {expr {$a + $b}}]
  }
  puts $report [format "%-6d %6d %14d %14d %12.1f %12.1f" $port $links [lindex $before 0] [lindex $after 0] \
                  [microns [lindex $before 1]] [microns [lindex $after 1]]]
  set totals [lmap a $totals b [list $links {*}$before {*}$after] {expr {$a + $b}}]
}
puts $report [format "%-6s %6d %14d %14d %12.1f %12.1f" all [lindex $totals 0] [lindex $totals 1] [lindex $totals 3] \
                [microns [lindex $totals 2]] [microns [lindex $totals 4]]]
close $report

# Buffers and inverters left on an old link drive nothing now.
set removed 0
foreach name $old_links {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    [$driver findITerm Y] disconnect
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan chains in tree order, $removed cells of the old links removed"

report_to clock_skew.rpt    {report_clock_skew}
report_to clock_latency.rpt {report_clock_latency -include_internal_latency}
report_to clock_tree_wns_before.rpt {report_worst_slack -max; report_worst_slack -min}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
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
