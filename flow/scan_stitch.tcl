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

# The clock port behind a flop, through buffers, inverters and clock gates.
# Gated branches of one clock are balanced by the tree and share a root.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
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
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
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
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $x $y $clock_net [clock_root $clock_net]]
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
  # Flops of one clock stay together, so a chain changes clock at most once
  # in each band.
  lappend chains [lsort -index 4 [concat $up $down]]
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
  set root     ""
  set last     ""
  foreach member $members {
    lassign $member inst x y flop_clock flop_root
    # A latch joins two clocks, so the chain holds through their skew.
    if {$last ne "" && $flop_root ne $root} {
      set latch [add_cell $lockup_cell "scan_lockup_${chain}_$lockups" $last]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock
      set previous [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set clock $flop_clock
    set root  $flop_root
    set last  $inst
  }

  # Every chain ends in a negative-level latch and an AND with scan_en, so its
  # output is held at 0 outside shift.
  set latch [add_cell $lockup_cell "scan_lockup_${chain}_end" $last]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock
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

  puts $report [format "chain %d length %d first %s last %s" $port [llength $members] \
                  [[lindex $members 0 0] getName] [$last getName]]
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
