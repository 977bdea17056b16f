# ============================================================================
# floorplan.tcl  Partition outline, macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design ctp_slice
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}
proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Area is counted as it will stand after the scan swap, with taps and macros.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set swap_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set swap_area [expr {$swap_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}
set chain_area [expr {$scan_chains * ([master_area [$db findMaster $lockup_cell]] \
                                       + [master_area [$db findMaster $gate_cell]])}]

set tap_master [$db findMaster $tap_cell]
set row_height [expr {[$tap_master getHeight] / double($dbu)}]
set site_width 0.054

# Taps follow from the core size, so the size is found by a few rounds.
set core_height 0.0
set core_width  0.0
set tap_area    0.0
for {set round 0} {$round < 4} {incr round} {
  set total [expr {$cell_area + $swap_area + $chain_area + $tap_area + $macro_area}]
  set core_area [expr {$total / $core_utilization}]
  set core_height [snap_up [expr {max(sqrt($core_area / $core_aspect), $least_core_height)}] $macro_grid_y]
  set core_width  [snap_up [expr {$core_area / $core_height}] $macro_grid_x]
  set rows [expr {int($core_height / $row_height)}]
  set taps [expr {$rows * (2 + int($core_width / $tap_distance))}]
  set tap_area [expr {$taps * [master_area $tap_master]}]
}

# The outline was frozen with the RTL, so a later netlist fills the frozen
# core at a slightly different utilization, which the floorplan check holds
# to its target.
if {[info exists frozen_core_width]} {
  puts [format "core at %.1f%% would be %.3f x %.3f um, frozen at %.3f x %.3f um" \
          [expr {100 * $core_utilization}] $core_width $core_height $frozen_core_width $frozen_core_height]
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
  set rows [expr {int($core_height / $row_height)}]
  set taps [expr {$rows * (2 + int($core_width / $tap_distance))}]
  set tap_area [expr {$taps * [master_area $tap_master]}]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

puts [format "core %.3f x %.3f um, cells %.1f, scan swap %.1f, chain ends %.1f, taps %.1f, macros %.1f um2, utilization %.1f%%" \
        $core_width $core_height $cell_area $swap_area $chain_area $tap_area $macro_area \
        [expr {100 * ($cell_area + $swap_area + $chain_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site_name
source $::env(TRACKS_SCRIPT)
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

set counter_table [macros_of fakeram_256x64 $counter_table_pattern]
set data_banks    {}
foreach name [macros_of fakeram_256x64 *] {
  if {$name ni $counter_table} {
    lappend data_banks $name
  }
}
set tag_arrays    [macros_of fakeram7_64x28 *]
if {[llength $counter_table] != 1 || [llength $data_banks] != 4 || [llength $tag_arrays] != 4} {
  error "expected 1 counter table, 4 data banks and 4 tag arrays, found\
         [llength $counter_table], [llength $data_banks] and [llength $tag_arrays]"
}

set bank_width  16.72
set bank_height 42.0
set tag_width   14.63
set tag_height  6.0

# Data banks: two columns on the west and east edges, pin edges facing inward
set west_x [snap $core_left $macro_grid_x]
set east_x [snap [expr {$core_right - $bank_width}] $macro_grid_x]
set low_y  [snap $core_bottom $macro_grid_y]
set high_y [snap [expr {$core_top - $bank_height}] 0.048]
place_macro -macro_name [lindex $data_banks 0] -location [list $west_x $low_y]  -orientation MY
place_macro -macro_name [lindex $data_banks 1] -location [list $west_x $high_y] -orientation MY
place_macro -macro_name [lindex $data_banks 2] -location [list $east_x $low_y]  -orientation R0
place_macro -macro_name [lindex $data_banks 3] -location [list $east_x $high_y] -orientation R0

# Tag arrays: a 2x2 block in the north half, pin edges facing a shared channel
set centre_x    [expr {($core_left + $core_right) / 2.0}]
set tag_west_x  [snap [expr {$centre_x - $tag_channel / 2.0 - $tag_width}] $macro_grid_x]
set tag_east_x  [snap_up [expr {$centre_x + $tag_channel / 2.0}] $macro_grid_x]
set tag_upper_y [snap [expr {$core_top - $tag_top_gap - $tag_height}] 0.048]
set tag_lower_y [snap [expr {$tag_upper_y - $tag_pitch}] 0.048]
place_macro -macro_name [lindex $tag_arrays 0] -location [list $tag_west_x $tag_upper_y] -orientation MY
place_macro -macro_name [lindex $tag_arrays 1] -location [list $tag_east_x $tag_upper_y] -orientation R0
place_macro -macro_name [lindex $tag_arrays 2] -location [list $tag_west_x $tag_lower_y] -orientation MY
place_macro -macro_name [lindex $tag_arrays 3] -location [list $tag_east_x $tag_lower_y] -orientation R0

# Counter table: upright on the south edge beside the west banks, pins facing east
set counter_x [snap [expr {$west_x + $bank_width + $counter_channel}] $macro_grid_x]
place_macro -macro_name [lindex $counter_table 0] -location [list $counter_x $low_y] -orientation MY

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

# Pins sit on M5 tracks at an even pitch, centred on the span given.
proc place_row {names edge x_from x_to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set track 0.048
  set pitch [expr {floor(($x_to - $x_from) / $count / $track) * $track}]
  set start [expr {$x_from + (($x_to - $x_from) - ($count - 1) * $pitch) / 2.0}]
  set start [expr {0.012 + round(($start - 0.012) / $track) * $track}]
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $pitch}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] \
      -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
    incr index
  }
}

set north_ports [ordered_ports $north_port_order]
place_row $north_ports north [expr {$west_x + $bank_width}] $east_x

set south_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $north_ports} {
    lappend south_ports $name
  }
}
set south_ordered [ordered_ports $south_port_order]
foreach name $south_ports {
  if {$name ni $south_ordered} {
    error "port $name has no place in the south pin order"
  }
}
place_row $south_ordered south [expr {$counter_x + $bank_width + $macro_halo}] $east_x

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

report_to floorplan.rpt {report_design_area}
save_stage 2_floorplan
