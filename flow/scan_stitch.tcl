# ============================================================================
# scan_stitch.tcl  Scan chains ordered by placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

load_stage 5_global

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Clock branch of a flop as the tree will be built. A branch is named by the
# clock port behind the flop and the clock gate nearest to it, and a free
# register of the core clock at the top by the quarter of the strip whose tap
# will drive it.
proc clock_branch {net x} {
  set gate ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      if {$gate ne ""} {
        return [list $port gate $gate]
      }
      if {$port eq "clk" && [llength $::borders]} {
        return [list $port quarter [quarter_of $x]]
      }
      return [list $port]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set input "NULL"
    foreach pin {CLK A} {
      set term [$driver findITerm $pin]
      if {$term ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list [expr {$net eq "NULL" ? "" : [$net getName]}]]
}

# Quarter borders lie halfway between neighbouring partition clock pins, as
# the top's clock tree draws them.
set borders {}
if {[info exists partitions]} {
  set pin_x {}
  foreach name $partitions {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    lappend pin_x $x
  }
  for {set index 1} {$index < [llength $pin_x]} {incr index} {
    lappend borders [expr {([lindex $pin_x [expr {$index - 1}]] + [lindex $pin_x $index]) / 2}]
  }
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

# Detailed placement may still move a register across a quarter border, so
# the quarter chosen here is kept on the cell, and the top's tree hangs the
# register on that quarter's tap.
proc keep_quarter {inst branch} {
  if {[lindex $branch 1] eq "quarter"} {
    odb::dbIntProperty_create $inst clock_quarter [lindex $branch 2]
  }
}

proc add_cell {master_name name near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  lassign [centre $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  # scan_en may already have a buffer tree, so flops are found by master.
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    set clock_term [$inst findITerm CLK]
    set clock_net  [$clock_term getNet]
    lassign [$clock_term getAvgXY] found pin_x pin_y
    set branch [clock_branch $clock_net $pin_x]
    keep_quarter $inst $branch
    lappend flops [list $inst $x $y $clock_net $branch]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops"
}

# The core is cut into one band of columns for each chain, west to east, with
# equal numbers of flops. A chain climbs the west half of its band and comes
# back down the east half, so that it starts and ends near the south edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end  [expr {($chain + 1) * $count / $scan_chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $band] / 2}]
  set up   [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]

  # The flops of one branch stay together, in the order of the path and
  # with the branches in the order the path meets them, so that a chain
  # crosses each branch of its band once.
  set groups [dict create]
  foreach member [concat $up $down] {
    dict lappend groups [lindex $member 4] $member
  }
  set members {}
  dict for {branch group} $groups {
    lappend members {*}$group
  }
  lappend chains $members
  set start $end
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# ASAP7's scan flops have only QN, so each stage inverts the shifted data.
set report [open $report_dir/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members  [lindex $chains $chain]
  set port     [expr {$chain + $scan_port_offset}]
  set previous [port_net "scan_in\[$port\]"]
  set clock    ""
  set branch   ""
  set last     ""
  set chain_lockups 0
  foreach member $members {
    lassign $member inst x y flop_clock flop_branch
    # A negative-level latch on the launching flop's branch holds the data
    # through the skew between the two branches.
    if {$last ne "" && $flop_branch ne $branch} {
      set latch [add_cell $lockup_cell "scan_lockup_${chain}_$lockups" $last]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock
      keep_quarter $latch $branch
      set previous [output_net $latch Q]
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set clock  $flop_clock
    set branch $flop_branch
    set last   $inst
  }

  # Every chain ends in a negative-level latch and an AND with scan_en, so its
  # output is held at 0 outside shift.
  set latch [add_cell $lockup_cell "scan_lockup_${chain}_end" $last]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock
  keep_quarter $latch $branch
  set gate [add_cell $gate_cell "scan_gate_$chain" $last]
  [$gate findITerm A] connect [output_net $latch Q]
  [$gate findITerm B] connect $enable

  set out_net [port_net "scan_out\[$port\]"]
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      $term disconnect
      if {[[$driver getMaster] getName] ne $gate_cell} {
        foreach other [$driver getITerms] {
          set other_net [$other getNet]
          $other disconnect
          if {$other_net ne "NULL" && [llength [$other_net getITerms]] == 0 && [llength [$other_net getBTerms]] == 0} {
            odb::dbNet_destroy $other_net
          }
        }
        odb::dbInst_destroy $driver
      }
    }
  }
  [$gate findITerm Y] connect $out_net

  puts $report [format "chain %d length %d lockups %d first %s last %s" $port [llength $members] \
                  $chain_lockups [[lindex $members 0 0] getName] [$last getName]]
}
puts $report "lockups_between_branches $lockups"
close $report

# Tie cells left without a load go too.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![is_supply $term] && [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![is_supply $term]} {
          $term disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop, clock gate and partition, so it gets a
# tree of its own: the loads are split in four by two cuts across the longer
# side until a group fits one buffer. The gates at the chain ends stay on the
# port's net, so that the path from scan_en to scan_out stays short.
proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  list $x $y
}

proc split_half {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach term $terms {
    lappend keyed [list [lindex [term_xy $term] $axis] $term]
  }
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

proc enable_tree {terms} {
  if {[llength $terms] <= $::scan_enable_fanout} {
    return $terms
  }
  set inputs {}
  foreach half [split_half $terms] {
    foreach quarter [split_half $half] {
      set children [enable_tree $quarter]
      set sum_x 0.0
      set sum_y 0.0
      foreach term $children {
        lassign [term_xy $term] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set index $::enable_index
      incr ::enable_index
      set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_enable_buffer] scan_enable_buffer_$index]
      $buffer setLocation [expr {round($sum_x / [llength $children])}] [expr {round($sum_y / [llength $children])}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $::block scan_enable_$index]
      [$buffer findITerm Y] connect $net
      foreach term $children {
        $term connect $net
      }
      lappend inputs [$buffer findITerm A]
    }
  }
  return $inputs
}

# Buffers and inverter pairs that placement put on scan_en are taken out
# first. Every load must see scan_en itself.
proc enable_sinks {net inverted} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst      [$term getInst]
    set master    [[$inst getMaster] getName]
    set inverting [regexp {^(CK)?INV} $master]
    if {$inverting || [regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[enable_sinks $output [expr {$inverted ^ $inverting}]]
        foreach other [$output getITerms] {
          $other disconnect
        }
        odb::dbNet_destroy $output
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend sinks $term
    }
  }
  return $sinks
}

set enable_loads {}
foreach term [enable_sinks $enable 0] {
  $term disconnect
  if {[string match scan_gate_* [[$term getInst] getName]]} {
    $term connect $enable
  } else {
    lappend enable_loads $term
  }
}
set enable_index 0
foreach term [enable_tree $enable_loads] {
  $term connect $enable
}
puts "scan_en: [llength $enable_loads] loads under $enable_index buffers"

global_connect
save_stage 6_scan_stitch
