# ============================================================================
# spares.tcl  Spare-cell islands for later metal-only changes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

load_stage 6_scan_stitch

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Island mix
# ----------------------------------------------------------------------------

# Inputs of NAND2 and AND2 are tied high, so that either gate serves as an
# inverter or a buffer with one input rewired. All other inputs are tied low.
# Master, count, level of its tied inputs
set island_mix {
  DFFHQNx1_ASAP7_75t_R   2   low
  AO22x1_ASAP7_75t_R     2   low
  NAND2x1_ASAP7_75t_R    2   high
  AO21x1_ASAP7_75t_R     2   low
  INVx1_ASAP7_75t_R      3   low
  BUFx2_ASAP7_75t_R      1   low
  NOR2x1_ASAP7_75t_R     1   low
  AND2x2_ASAP7_75t_R     2   high
  OR2x2_ASAP7_75t_R      1   low
  OA21x2_ASAP7_75t_R     1   low
  AOI21x1_ASAP7_75t_R    1   low
  OAI21x1_ASAP7_75t_R    1   low
  XOR2x1_ASAP7_75t_R     1   low
}
set tie_cells {
  low   {master TIELOx1_ASAP7_75t_R  pin L  name tielo}
  high  {master TIEHIx1_ASAP7_75t_R  pin H  name tiehi}
}

# Cells of one island in order, ties first, with their offsets in rows of
# at most spare_island_width
set first_row   [lindex [$block getRows] 0]
set row_height  [[$first_row getSite] getHeight]
set site_width  [[$first_row getSite] getWidth]
lassign [$first_row getOrigin] site_origin row_origin
set island_limit [expr {round($spare_island_width * $dbu)}]

set island_cells {}
dict for {tie cell} $tie_cells {
  lappend island_cells [list [dict get $cell master] [dict get $cell name] $tie]
}
foreach {master_name count tie} $island_mix {
  regexp {^([A-Z0-9]+)x} $master_name -> kind
  for {set index 0} {$index < $count} {incr index} {
    lappend island_cells [list $master_name [string tolower $kind]_$index $tie]
  }
}

set island_layout {}
set offset_x 0
set offset_row 0
foreach cell $island_cells {
  set master [$db findMaster [lindex $cell 0]]
  if {$master eq "NULL"} {
    error "spare master [lindex $cell 0] is missing"
  }
  set width [$master getWidth]
  if {$offset_x > 0 && $offset_x + $width > $island_limit} {
    set offset_x 0
    incr offset_row
  }
  lappend island_layout [list {*}$cell $offset_x [expr {$offset_row * $row_height}]]
  incr offset_x $width
}
set island_width  $island_limit
set island_height [expr {($offset_row + 1) * $row_height}]

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Placement blockages, and every macro and partition with its halo
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo $macro_halo
  if {[info exists partitions] && [$inst getName] in $partitions} {
    set halo $partition_halo
  }
  set margin [expr {round($halo * $dbu)}]
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# An island fits where rows cover every row height of it and no keep-out
# touches it.
proc island_fits {x0 y0 x1 y1} {
  foreach keepout $::keepouts {
    if {[overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
      return 0
    }
  }
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    set covered 0
    foreach row $::row_boxes {
      lassign $row rx0 ry0 rx1 ry1
      if {$rx0 <= $x0 && $x1 <= $rx1 && $ry0 <= $y && $y + $::row_height <= $ry1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Island insertion
# ----------------------------------------------------------------------------

set islands {}
set dropped {}

# Island centred on x, y (um), snapped to sites and rows
proc place_island {name x y} {
  set x0 [expr {round(($x - [microns $::island_width] / 2.0) * $::dbu)}]
  set y0 [expr {round(($y - [microns $::island_height] / 2.0) * $::dbu)}]
  set x0 [expr {$::site_origin + round(double($x0 - $::site_origin) / $::site_width) * $::site_width}]
  set y0 [expr {$::row_origin + round(double($y0 - $::row_origin) / $::row_height) * $::row_height}]
  set x1 [expr {$x0 + $::island_width}]
  set y1 [expr {$y0 + $::island_height}]
  if {![island_fits $x0 $y0 $x1 $y1]} {
    lappend ::dropped [list $name $x $y]
    return 0
  }

  set nets [dict create]
  foreach cell $::island_layout {
    lassign $cell master_name suffix tie offset_x offset_y
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master spare_${name}_$suffix]
    $inst setLocation [expr {$x0 + $offset_x}] [expr {$y0 + $offset_y}]
    $inst setPlacementStatus PLACED
    if {$suffix eq [dict get $::tie_cells $tie name]} {
      set net [odb::dbNet_create $::block spare_${name}_$tie]
      [$inst findITerm [dict get $::tie_cells $tie pin]] connect $net
      dict set nets $tie $net
      $inst setDoNotTouch 1
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect [dict get $nets $tie]
      }
    }
    # A dont_touch flop stops the clock tree builder, so the flops stay
    # free. Their clock pin is tied low, which keeps them off the tree and
    # off the scan chains.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  lappend ::islands [list $name [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
  return 1
}

proc centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no cells match $pattern"
  }
  list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]
}

# Rows below the partition row, found as those under every partition's halo
proc strip_span {} {
  set lowest 1e12
  foreach name $::partitions {
    set box [[$::block findInst $name] getBBox]
    set lowest [expr {min($lowest, [$box yMin] - round($::partition_halo * $::dbu))}]
  }
  set bottom 1e12
  set top 0
  foreach row $::row_boxes {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry1 <= $lowest} {
      set bottom [expr {min($bottom, $ry0)}]
      set top    [expr {max($top, $ry1)}]
    }
  }
  list [microns $bottom] [microns $top]
}

proc clamp {value low high} {
  expr {max($low, min($value, $high))}
}

proc required_island {name x y} {
  if {![place_island $name $x $y]} {
    error [format "spare island %s does not fit at %.2f, %.2f um" $name $x $y]
  }
}

# ----------------------------------------------------------------------------
# Slack map
# ----------------------------------------------------------------------------

# Worst setup slack (ps) of the cells in each bin of the core, and of the
# critical nets that cross it, from the timing-driven global placement. An
# island placed where this is low would push apart the cells of a critical
# path, as one in the partition's tag channel did at 850 MHz.
proc slack_map {bin floor} {
  estimate_parasitics -placement
  set bin_dbu [expr {round($bin * $::dbu)}]
  set map [dict create]
  set ::bin_cells [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set worst 1e9
    set critical_nets {}
    foreach term [$inst getITerms] {
      # Output pins alone: a driver's slack is the worst of the paths
      # through its cell, and clock pins carry none.
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
      if {![llength $pin]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      set worst [expr {min($worst, $slack)}]
      if {$slack < $floor} {
        lappend critical_nets [list [$term getNet] $slack]
      }
    }
    if {$worst < 1e9} {
      set box [$inst getBBox]
      set key [list [expr {(([$box xMin] + [$box xMax]) / 2) / $bin_dbu}] \
                    [expr {(([$box yMin] + [$box yMax]) / 2) / $bin_dbu}]]
      if {![dict exists $map $key] || [dict get $map $key] > $worst} {
        dict set map $key $worst
      }
      dict incr ::bin_cells $key
    }
    # A critical net's bounding box is its channel.
    foreach entry $critical_nets {
      lassign $entry net slack
      set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
      foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {!$found} {
          set box [[$term getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      }
      for {set bx [expr {int($x0) / $bin_dbu}]} {$bx <= int($x1) / $bin_dbu} {incr bx} {
        for {set by [expr {int($y0) / $bin_dbu}]} {$by <= int($y1) / $bin_dbu} {incr by} {
          set key [list $bx $by]
          if {![dict exists $map $key] || [dict get $map $key] > $slack} {
            dict set map $key $slack
          }
        }
      }
    }
  }
  set ::slack_bin_dbu $bin_dbu
  return $map
}

# Worst slack of the bins under a box grown by the clearance, and the
# number of cells in them
proc box_slack {map x0 y0 x1 y1 clearance} {
  set margin [expr {round($clearance * $::dbu)}]
  set worst 1e9
  set cells 0
  for {set bx [expr {($x0 - $margin) / $::slack_bin_dbu}]} {$bx <= ($x1 + $margin) / $::slack_bin_dbu} {incr bx} {
    for {set by [expr {($y0 - $margin) / $::slack_bin_dbu}]} {$by <= ($y1 + $margin) / $::slack_bin_dbu} {incr by} {
      set key [list $bx $by]
      if {[dict exists $map $key]} {
        set worst [expr {min($worst, [dict get $map $key])}]
      }
      if {[dict exists $::bin_cells $key]} {
        incr cells [dict get $::bin_cells $key]
      }
    }
  }
  list $worst $cells
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set half_height [expr {[microns $island_height] / 2.0}]

foreach place $spare_places {
  switch $place {
    grid {
      # Points on the pitch, centred on the core. Those on a macro or its
      # halo are dropped.
      set columns [expr {int(($core_x1 - $core_x0) / $spare_pitch_x)}]
      set lines   [expr {int(($core_y1 - $core_y0) / $spare_pitch_y)}]
      set start_x [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $spare_pitch_x) / 2.0}]
      set start_y [expr {$core_y0 + ($core_y1 - $core_y0 - ($lines - 1) * $spare_pitch_y) / 2.0}]
      set index 0
      for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
          place_island grid$index [expr {$start_x + $column * $spare_pitch_x}] [expr {$start_y + $line * $spare_pitch_y}]
          incr index
        }
      }
    }
    slack {
      # Candidate points on a fine grid among the logic, each scored by the
      # worst slack under and around it. The core is cut into regions, and
      # each region that holds a candidate with spare_min_slack or more gets
      # one island, at its best candidate, the nearest to the region's
      # centre among equals. Slack above spare_enough_slack counts as equal.
      set map [slack_map $spare_bin $spare_min_slack]
      set width  [expr {($core_x1 - $core_x0) / $spare_columns}]
      set height [expr {($core_y1 - $core_y0) / $spare_lines}]
      set best [dict create]
      for {set x [expr {$core_x0 + [microns $island_width]}]} {$x < $core_x1 - [microns $island_width]} {set x [expr {$x + $spare_step}]} {
        for {set y [expr {$core_y0 + 2 * $half_height}]} {$y < $core_y1 - 2 * $half_height} {set y [expr {$y + $spare_step}]} {
          set x0 [expr {round(($x - [microns $island_width] / 2.0) * $dbu)}]
          set y0 [expr {round(($y - $half_height) * $dbu)}]
          set x0 [expr {$site_origin + round(double($x0 - $site_origin) / $site_width) * $site_width}]
          set y0 [expr {$row_origin + round(double($y0 - $row_origin) / $row_height) * $row_height}]
          set x1 [expr {$x0 + $island_width}]
          set y1 [expr {$y0 + $island_height}]
          lassign [box_slack $map $x0 $y0 $x1 $y1 $spare_clearance] score cells
          if {$score < $spare_min_slack || $cells < $spare_min_cells} {
            continue
          }
          if {![island_fits $x0 $y0 $x1 $y1]} {
            continue
          }
          set column [expr {min($spare_columns - 1, int(($x - $core_x0) / $width))}]
          set line   [expr {min($spare_lines - 1, int(($y - $core_y0) / $height))}]
          set centre_x [expr {$core_x0 + ($column + 0.5) * $width}]
          set centre_y [expr {$core_y0 + ($line + 0.5) * $height}]
          set rank [list [expr {min($score, $spare_enough_slack)}] [expr {-hypot($x - $centre_x, $y - $centre_y)}]]
          set region [list $column $line]
          if {[dict exists $best $region]} {
            lassign [lindex [dict get $best $region] 3] held_score held_distance
            if {[lindex $rank 0] < $held_score || ([lindex $rank 0] == $held_score && [lindex $rank 1] <= $held_distance)} {
              continue
            }
          }
          dict set best $region [list $x $y $score $rank]
        }
      }
      foreach region [lsort [dict keys $best]] {
        lassign [dict get $best $region] x y score
        set name slack[join $region _]
        required_island $name $x $y
        lappend ::island_slack [list $name $score]
      }
    }
    strip {
      lassign [strip_span] strip_bottom strip_top
      set step [expr {($core_x1 - $core_x0) / $spare_strip_islands}]
      for {set index 0} {$index < $spare_strip_islands} {incr index} {
        required_island strip$index [expr {$core_x0 + ($index + 0.5) * $step}] [expr {($strip_bottom + $strip_top) / 2.0}]
      }
    }
    regfile {
      lassign [strip_span] strip_bottom strip_top
      lassign [centroid $spare_regfile_pattern] x y
      set y [clamp $y [expr {$strip_bottom + $half_height}] [expr {$strip_top - $half_height}]]
      set step [expr {[microns $island_width] + $spare_island_gap}]
      for {set index 0} {$index < $spare_regfile_islands} {incr index} {
        required_island regfile$index [expr {$x + ($index - ($spare_regfile_islands - 1) / 2.0) * $step}] $y
      }
    }
    walker {
      lassign [strip_span] strip_bottom strip_top
      lassign [centroid $spare_walker_pattern] x y
      set y [clamp $y [expr {$strip_bottom + $half_height}] [expr {$strip_top - $half_height}]]
      required_island walker $x $y
    }
    config {
      # Under the middle of each partition's configuration pins, against
      # the top of the strip
      lassign [strip_span] strip_bottom strip_top
      foreach name $partitions {
        set sum 0.0
        set count 0
        foreach term [[$block findInst $name] getITerms] {
          if {[string match $spare_config_pins [[$term getMTerm] getName]]} {
            lassign [$term getAvgXY] found x y
            set sum [expr {$sum + [microns $x]}]
            incr count
          }
        }
        if {$count == 0} {
          error "$name has no pins like $spare_config_pins"
        }
        required_island config_$name [expr {$sum / $count}] [expr {$strip_top - $half_height}]
      }
    }
    default {
      error "unknown spare place $place"
    }
  }
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
    incr total
  }
}
set report [open $report_dir/spares.rpt w]
puts $report [format "island size %.3f x %.3f um, %d cells" \
                [microns $island_width] [microns $island_height] [llength $island_layout]]
foreach island $islands {
  puts $report [format "island %-18s centre %8.3f %8.3f um" {*}$island]
}
if {[info exists island_slack]} {
  foreach entry $island_slack {
    puts $report [format "island %-18s worst slack around it %8.1f ps" {*}$entry]
  }
}
foreach point $dropped {
  puts $report [format "dropped %-17s at     %8.3f %8.3f um, on a keep-out" {*}$point]
}
dict for {master count} $counts {
  puts $report [format "cells %-24s %5d" $master $count]
}
puts $report [format "spares %d in %d islands" $total [llength $islands]]
close $report
puts "spares: $total cells in [llength $islands] islands"

save_stage 6_spares
