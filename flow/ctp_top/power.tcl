# ============================================================================
# power.tcl  Top mesh on M8 and M9, partitions joined by M7
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Two rows about the die's centre line and as many columns as fit, centred.
# Nets alternate along each row and between the rows.
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps $net [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]
  }
}

# ----------------------------------------------------------------------------
# Strip grid and mesh
# ----------------------------------------------------------------------------

# Every bump column gets a VDD and VSS pair of M9 straps, centred under it,
# and three more pairs stand between the columns.
# The offset counts from the core edge to the first strap's centre line.
set m9_offset [expr {fmod($bump_x0 - ($m9_strap_width + $m9_strap_spacing) / 2.0 - $core_margin, $m9_strap_pitch)}]

# The north rows are only 2.16 um high, so the M6 pairs are set to put one
# pair on their centre line. Without it their VSS rails found M6 only at the
# die's ends, and dropped 2.1%.
set m6_pair_centre 0.336
set m6_offset [expr {fmod($die_height - 2 * $core_margin - $north_strip_height / 2.0 - $m6_pair_centre, $m6_strap_pitch)}]

# Likewise the M8 pairs are set so that the topmost pair lies wholly inside
# the core, its upper strap over the north rows: with the pair that stood
# there before cut at the core's edge, the north rows' VSS dropped 1.9%.
set m8_offset [expr {fmod($die_height - 2 * $core_margin - $north_strip_height / 2.0 - 1.5 * $m8_strap_width - $m8_strap_spacing, $m8_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so the cuts are
# set apart by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# M6 and M8 both run across, so upright M7 straps over each partition join
# its M6 supply pins to the mesh. Sign-off draws each partition's current
# from a line of its M6 pins at the partition's centre, and with straps at
# 10.8 um that line dropped 2.9%; at 2.7 um each M6 pin carries it at most
# 1.35 um to a strap.
define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partitions \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_stripe -grid partitions -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $partition_m7_strap_pitch -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

# ----------------------------------------------------------------------------
# Channel macros
# ----------------------------------------------------------------------------

# Sign-off's drop analysis feeds each SRAM at one point of its M4 rails, so
# the drop gathers in the V4 cuts beside it. With the core's M5 straps alone
# the fill buffer's VSS dropped 2.02% against the top's 1.8%. Its own M5
# straps, at half the pitch and nearly twice the width, multiply the cuts.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_strap_width -spacing 0.072 -pitch $macro_m5_strap_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# North rows
# ----------------------------------------------------------------------------

# The north rows' M8 strap is VDD, and the core's short VSS M7 straps there
# reach no VSS M8, so pdngen leaves none: above the partitions the rows' VSS
# M6 strap met M7 only at the die's ends and in the centre channel, and with
# the L2 port and hold buffers in those rows VSS dropped 2.6%. Each VSS M7
# strap of the partitions' grid is therefore carried up to that M6 strap and
# joined to it, where no other net's M7 stands within reach.
set north_bottom_dbu [expr {round(($die_height - $core_margin - $north_strip_height) * $dbu)}]
set vss [$block findNet VSS]
set north_m6 {}
set north_via NULL
set m7_shapes {}
foreach net [list $vss [$block findNet VDD]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$net eq $vss && [$box getBlockVia] ne "NULL" && [string match via6_7_544_288* [[$box getBlockVia] getName]]} {
          set north_via [$box getBlockVia]
          lassign [$box getViaXY] via_x via_y
          set via_dx [expr {$via_x - ([$box xMin] + [$box xMax]) / 2}]
          set via_dy [expr {$via_y - ([$box yMin] + [$box yMax]) / 2}]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7"} {
        lappend m7_shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {$net eq $vss && $layer eq "M6" && [$box yMin] >= $north_bottom_dbu} {
        set north_m6 [list [$box yMin] [$box yMax]]
      }
    }
  }
}
if {![llength $north_m6] || $north_via eq "NULL"} {
  error "no VSS M6 strap in the north rows, or no M6 to M7 via to copy"
}
lassign $north_m6 m6_y0 m6_y1
set clearance [expr {round(0.2 * $dbu)}]
set swire [lindex [$vss getSWires] 0]
set joined 0
foreach shape $m7_shapes {
  lassign $shape net x0 y0 x1 y1
  # A partition strap of VSS that stops below the north rows
  if {$net ne $vss || $y1 >= $m6_y0 || $y1 < $north_bottom_dbu - round(3.0 * $dbu)} {
    continue
  }
  set free 1
  foreach other $m7_shapes {
    lassign $other other_net ox0 oy0 ox1 oy1
    if {$other_net ne $vss && $ox0 < $x1 + $clearance && $x0 < $ox1 + $clearance &&
        $oy0 < $m6_y1 + $clearance && $y1 < $oy1 + $clearance} {
      set free 0
      break
    }
  }
  if {!$free} {
    continue
  }
  odb::dbSBox_create $swire [[$block getTech] findLayer M7] $x0 $y1 $x1 $m6_y1 STRIPE
  odb::dbSBox_create $swire $north_via [expr {($x0 + $x1) / 2 + $via_dx}] [expr {($m6_y0 + $m6_y1) / 2 + $via_dy}] STRIPE
  incr joined
}
puts "north rows: $joined VSS M7 straps joined to the M6 strap"

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Each bump is a pad of points along every strap of its own net that lies
# wholly under the pad, one a micron over the pad's height, for the drop
# analysis of sign-off.
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      }
    }
  }
  lsort -real -unique $straps
}

set points [dict create VDD {} VSS {}]
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
foreach {net x y} $bumps {
  set under {}
  foreach strap_x [dict get $straps $net] {
    if {abs($strap_x - $x) <= ($bump_pad - $m9_strap_width) / 2.0} {
      lappend under $strap_x
    }
  }
  if {![llength $under]} {
    error [format "no %s strap on M9 under the bump at %.2f, %.2f" $net $x $y]
  }
  foreach strap $under {
    for {set step [expr {-$bump_pad / 2.0}]} {$step <= $bump_pad / 2.0} {set step [expr {$step + $bump_point_step}]} {
      dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
    }
  }
}

set sources [open $result_dir/power_sources.toml w]
puts $sources "# Bump feed points of ctp_top on M9, generated by flow/ctp_top/power.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \["
  puts $sources "  [join [dict get $points $net] ",\n  "]"
  puts $sources "\]"
}
close $sources

set report [open $report_dir/bumps.rpt w]
foreach {net x y} $bumps {
  puts $report [format "%-3s %8.3f %8.3f" $net $x $y]
}
close $report

save_stage 3_power
