# ============================================================================
# floorplan.tcl  Top outline, partition row, channel macros and pins
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design ctp_top
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}
proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}
proc microns {value} {
  expr {$value / double($::dbu)}
}
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The height is the partition's from its abstract plus the strip and margins,
# and the width follows from the 6:1 outline.
set slice_master [$db findMaster ctp_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set die_height [snap_up [expr {2 * $core_margin + $strip_height + 2 * $partition_gap + $slice_height + $north_strip_height}] $macro_grid_y]
set die_width  [expr {$outline_ratio * $die_height}]
set row_width  [expr {4 * $slice_width + 2 * $channel_width + $centre_channel_width}]
set end_zone   [snap [expr {($die_width - $row_width) / 2.0}] $macro_grid_x]
if {$end_zone < $core_margin + $partition_halo} {
  error "the partition row ($row_width um) does not fit the outline ($die_width um)"
}

# Cell area as it will stand after the scan swap, against the strip
set cell_area 0.0
set swap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set swap_area [expr {$swap_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}
set strip_area [expr {($die_width - 2 * $core_margin) * $strip_height}]
set strip_fill [expr {($cell_area + $swap_area) / $strip_area}]
if {$strip_fill > $strip_utilization} {
  error [format "top cells fill %.1f%% of the strip, more than %.0f%%" \
           [expr {100 * $strip_fill}] [expr {100 * $strip_utilization}]]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $site_name
source $::env(TRACKS_SCRIPT)
set_routing_layers -signal $signal_layers

# The top's cells stand in the strip and in a few rows along the north edge,
# which take the buffers of the L2 ports beside their pins, so that their
# wires do not cross the partitions. Rows between the two are removed.
set strip_top    [expr {$core_margin + $strip_height}]
set north_bottom [expr {$die_height - $core_margin - $north_strip_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($strip_top * $dbu) && [$box yMin] < round($north_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# One row along the north edge, u_slice0 at the west end. All stand in R0, so
# that every copy has its L2 pins in ascending bit order under the top's.
set slice_y [expr {$north_bottom - $partition_gap - $slice_height}]
set slice_x {}
set x $end_zone
foreach name $partitions {
  lappend slice_x $x
  place_macro -macro_name $name -location [list $x $slice_y] -orientation $partition_orient
  set gap [expr {$name eq "u_slice1" ? $centre_channel_width : $channel_width}]
  set x [expr {$x + $slice_width + $gap}]
}

# ----------------------------------------------------------------------------
# Channel macros
# ----------------------------------------------------------------------------

proc macro_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro like $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# The filter stands upright in the centre channel against u_slice2, so that
# its pin edge faces the free side of the channel.
set filter        [macro_named $filter_pattern]
set filter_master [[$block findInst $filter] getMaster]
set channel_x     [snap [expr {[lindex $slice_x 2] - [microns [$filter_master getWidth]]}] $macro_grid_x]
place_macro -macro_name $filter -location [list $channel_x $slice_y] -orientation R0

# The fill buffer's pins stand at a 0.144 um pitch, one on every M4 track,
# and in the 3 um left free in the centre channel the router left markers
# at nearly every pin. It stands upright in the east end zone instead, with
# its pin edge facing u_slice3 across a free lane. Sign-off feeds an SRAM at
# one point, so it is centred under the east end's lower VSS bump (the bump
# plan is the power step's): between two VSS bumps its VSS dropped 2.0%.
set fill_buffer        [macro_named $fill_buffer_pattern]
set fill_buffer_master [[$block findInst $fill_buffer] getMaster]
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_x0      [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set vss_column   [expr {$bump_columns - 1 - (($bump_columns - 1) % 2 ? 0 : 1)}]
set fill_buffer_x [snap [expr {$bump_x0 + $vss_column * $bump_pitch - [microns [$fill_buffer_master getWidth]] / 2.0}] $macro_grid_x]
set slice3_east  [expr {[lindex $slice_x 3] + $slice_width}]
if {$fill_buffer_x < $slice3_east + $fill_buffer_lane} {
  error [format "the fill buffer at %.3f um leaves less than %.2f um before u_slice3" $fill_buffer_x $fill_buffer_lane]
}
place_macro -macro_name $fill_buffer -location [list $fill_buffer_x $slice_y] -orientation R0

# The router reaches pins this dense from M5 straight above and then shorts
# neighbouring pins on M5. With M5 blocked over the pin column, every pin is
# reached on its M4 track from the lane.
set tech [$db getTech]
set fill_buffer_box [[$block findInst $fill_buffer] getBBox]
odb::dbObstruction_create $block [$tech findLayer M5] \
  [expr {[$fill_buffer_box xMin] - round($pin_column_keepout * $dbu)}] [$fill_buffer_box yMin] \
  [expr {[$fill_buffer_box xMin] + round(3 * $pin_column_keepout * $dbu)}] [$fill_buffer_box yMax]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc pin_at {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Pins along the south edge at an even pitch, centred on x
proc south_row {names centre pitch} {
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set start [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
  set index 0
  foreach name $names {
    pin_at $name $::south_pin_layer [expr {$start + $index * $pitch}] 0.0 [list 0.024 $::pin_length]
    incr index
  }
}

# Centre of a partition pin in the top's coordinates
proc partition_pin_x {slice_x inner} {
  set mterm [$::slice_master findMTerm $inner]
  if {$mterm eq "NULL"} {
    error "partition pin $inner is missing"
  }
  set box [$mterm getBBox]
  expr {$slice_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}
}

# L2 pins stand straight above the partition's own, in slice order.
set placed {}
set index 0
foreach name $partitions x $slice_x {
  foreach port $l2_port_order {
    set width [dict get $l2_port_widths $port]
    for {set bit 0} {$bit < $width} {incr bit} {
      set inner [expr {$width == 1 ? $port : "$port\[$bit\]"}]
      set outer "$port\[[expr {$index * $width + $bit}]\]"
      pin_at $outer $north_pin_layer [partition_pin_x $x $inner] $die_height [list 0.024 $pin_length]
      lappend placed $outer
    }
  }
  incr index
}

# Each partition's chains enter and leave straight below its own scan pins.
set index 0
foreach name $partitions x $slice_x {
  for {set chain 0} {$chain < 8} {incr chain} {
    foreach port {scan_in scan_out} {
      set outer "$port\[[expr {8 * $index + $chain}]\]"
      pin_at $outer $south_pin_layer [partition_pin_x $x "$port\[$chain\]"] 0.0 [list 0.024 $pin_length]
      lappend placed $outer
    }
  }
  incr index
}

# Fabric, clock, reset and scan controls at the centre of the south edge,
# the top's own chains just east of them
set centre_x [expr {$die_width / 2.0}]
set centre   [ordered_ports $centre_port_order]
south_row $centre $centre_x $centre_pin_pitch
lappend placed {*}$centre

set top_scan {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend top_scan "scan_in\[[expr {$scan_port_offset + $chain}]\]" "scan_out\[[expr {$scan_port_offset + $chain}]\]"
}
set top_scan_x [expr {$centre_x + ([llength $centre] + [llength $top_scan]) * $centre_pin_pitch / 2.0 + 4.0}]
south_row $top_scan $top_scan_x $centre_pin_pitch
lappend placed {*}$top_scan

# APB and JTAG on the west edge, beside the strip where their logic stands
set west [ordered_ports $west_port_order]
set west_y [expr {$core_margin + ($strip_height - ([llength $west] - 1) * $west_pin_pitch) / 2.0}]
foreach name $west {
  pin_at $name $west_pin_layer 0.0 [expr {0.003 + round(($west_y - 0.003) / 0.048) * 0.048}] [list $pin_length 0.024]
  set west_y [expr {$west_y + $west_pin_pitch}]
}
lappend placed {*}$west

foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "port [get_full_name $port] has no place in the pin plan"
  }
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $partition_halo \
  -halo_width_y   $partition_halo

proc blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create $::block \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] getName] eq "ctp_slice" ? $partition_halo : $macro_halo}]
    blockage [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
             [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [master_area $master]}]
  }
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set report [open $report_dir/floorplan_sizes.rpt w]
puts $report [format "partition          %8.3f x %.3f um" $slice_width $slice_height]
puts $report [format "die                %8.3f x %.3f um  (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "partition row      %8.3f um" $row_width]
puts $report [format "end zones          %8.3f and %.3f um" $end_zone [expr {$die_width - $end_zone - $row_width}]]
puts $report [format "channels           %8.3f, %.3f, %.3f um" $channel_width $centre_channel_width $channel_width]
puts $report [format "strip              %8.3f um, %.1f um2" $strip_height $strip_area]
puts $report [format "cells              %8.1f um2 after synthesis, %.1f more after the scan swap" $cell_area $swap_area]
puts $report [format "strip utilization  %8.1f%%" [expr {100 * $strip_fill}]]
puts $report [format "taps               %8.1f um2" $tap_area]
puts $report [format "macros             %8.1f um2" $macro_area]
puts $report [format "utilization        %8.1f%%" [expr {100 * ($cell_area + $swap_area + $tap_area + $macro_area) / $core_area}]]
close $report

report_to floorplan.rpt {report_design_area}

# ----------------------------------------------------------------------------
# Tool settings
# ----------------------------------------------------------------------------

# Settings in the layout tool's own commands, given by the tool's make
# include. The database keeps them for every later stage.
if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
  source $::env(FLOW_TOOL_SETTINGS)
}

save_stage 2_floorplan
