# ============================================================================
# eco1.tcl  Metal-only ECO 1 on the routed top of release 1.1
# ============================================================================

source flow/common.tcl
source flow/$level/settings.tcl
source [file join [file dirname [info script]] eco1_settings.tcl]

# Routing results repeat exactly only at a fixed thread count.
set_thread_count $eco_threads

set name $::env(ECO_NAME)
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_START)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Registers and terminals
# ----------------------------------------------------------------------------

# Registers by their RTL name, without the escapes and the suffix that
# synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is missing"
  }
  dict get $::registers $name
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "[$inst getName] has no output"
}

proc input_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc leaf_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

proc place_of {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Net functions
# ----------------------------------------------------------------------------

# Each net is evaluated on random vectors, one a bit, from the values of the
# registers, partitions and ports in its fan-in. The register index takes
# every small value in half of the vectors, since the decodes of single
# registers would hardly ever be hit at random.
expr {srand($eco_seed)}
set mask        [expr {(1 << $eco_vectors) - 1}]
set values      [dict create]
set leaf_nets   [dict create]
set expressions [dict create]

proc random_vector {} {
  set vector 0
  for {set bit 0} {$bit < $::eco_vectors} {incr bit 16} {
    set vector [expr {($vector << 16) | int(rand() * 65536)}]
  }
  expr {$vector & $::mask}
}

proc pin_expression {master pin} {
  set key $master/$pin
  if {![dict exists $::expressions $key]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$function eq "1"} {
      set function "!0"
    }
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$v(\1)}]
    dict set ::expressions $key [string map {! ~ * & + |} $expression]
  }
  dict get $::expressions $key
}

proc value {net} {
  set key [$net getName]
  if {[dict exists $::values $key]} {
    return [dict get $::values $key]
  }
  set term [driver $net]
  if {$term eq "" || [leaf_cell [$term getInst]]} {
    set result [random_vector]
    dict set ::leaf_nets $key 1
  } else {
    set inst [$term getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set input_net [$input getNet]
        set v([[$input getMTerm] getName]) [expr {$input_net eq "NULL" ? 0 : [value $input_net]}]
      }
    }
    set expression [pin_expression [[$inst getMaster] getName] [[$term getMTerm] getName]]
    set result [expr "($expression) & $::mask"]
  }
  dict set ::values $key $result
  return $result
}

proc inverse {vector} {
  expr {~$vector & $::mask}
}

# Value of a register, whose cell may drive QN alone
proc register_value {name} {
  set term [output_term [register $name]]
  set vector [value [$term getNet]]
  expr {[[$term getMTerm] getName] eq "QN" ? [inverse $vector] : $vector}
}

proc set_register_value {name vector} {
  set term [output_term [register $name]]
  if {[[$term getMTerm] getName] eq "QN"} {
    set vector [inverse $vector]
  }
  dict set ::values [[$term getNet] getName] $vector
  dict set ::leaf_nets [[$term getNet] getName] 1
}

proc ones {vector} {
  set count 0
  while {$vector} {
    incr count [expr {$vector & 1}]
    set vector [expr {$vector >> 1}]
  }
  return $count
}

# Nets in the fan-in of a net, nearest first, down to registers and ports
proc fanin_nets {net depth} {
  set found    [list $net]
  set frontier [list $net]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach current $frontier {
      set term [driver $current]
      if {$term eq "" || [leaf_cell [$term getInst]]} {
        continue
      }
      foreach input [[$term getInst] getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL" && $input_net ni $found} {
          lappend found $input_net
          lappend next  $input_net
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc find_net {nets vector what} {
  foreach net $nets {
    if {[value $net] == $vector} {
      return $net
    }
  }
  error "no net carries $what"
}

# ----------------------------------------------------------------------------
# Signals of release 1.1
# ----------------------------------------------------------------------------

for {set vector 0} {$vector < $eco_vectors / 2} {incr vector} {
  set index($vector) [expr {$vector % 16}]
}
for {} {$vector < $eco_vectors} {incr vector} {
  set index($vector) [expr {int(rand() * (1 << $eco_index_width))}]
}
for {set bit 0} {$bit < $eco_index_width} {incr bit} {
  set bits 0
  for {set vector 0} {$vector < $eco_vectors} {incr vector} {
    set bits [expr {$bits | ((($index($vector) >> $bit) & 1) << $vector)}]
  }
  set_register_value $eco_index_register\[$bit\] $bits
}

proc index_select {index} {
  set select $::mask
  for {set bit 0} {$bit < $::eco_index_width} {incr bit} {
    set value [register_value $::eco_index_register\[$bit\]]
    if {!(($index >> $bit) & 1)} {
      set value [inverse $value]
    }
    set select [expr {$select & $value}]
  }
  return $select
}

set reset_vector   [inverse [register_value $eco_reset_register]]
set valid_vector   [register_value $eco_valid_register]
set strobe_vector  [expr {$valid_vector & [register_value $eco_write_register]}]
set control_vector [index_select $eco_index_control]
set id_vector      [index_select $eco_index_id]
set load_vector    [expr {$reset_vector | ($strobe_vector & $control_vector)}]

# Load enable and reset of CONTROL, from the fan-in of its bit 1
set control_low  [register $eco_control_register\[0\]]
set control_high [register $eco_control_register\[1\]]
set control_cone [fanin_nets [input_net $control_high D] $eco_cone_depth]
set reset_n_net  [find_net $control_cone [inverse $reset_vector] "the register file's reset"]
set load_net     [find_net $control_cone $load_vector "the CONTROL load enable"]
set load_n_net   [find_net $control_cone [inverse $load_vector] "the inverse CONTROL load enable"]

# CONTROL[0] and prefetch_en_q, both inverted at QN
set control_low_n_net [[output_term $control_low] getNet]
set prefetch          [register $eco_prefetch_register]
set prefetch_n_net    [[output_term $prefetch] getNet]
if {[value $control_low_n_net] != [inverse [register_value $eco_control_register\[0\]]] ||
    [value $prefetch_n_net] != [inverse [register_value $eco_prefetch_register]]} {
  error "CONTROL\[0\] or prefetch_en_q drives more than its QN"
}

# Write data bits of the disables, taken where the bridge already inverts QN
set disable_count [llength $partitions]
set disable_bits  {}
for {set slice 0} {$slice < $disable_count} {incr slice} {
  set bit [expr {$eco_disable_lsb + $slice}]
  lappend disable_bits $bit
  set wdata_n [[output_term [register $eco_wdata_register\[$bit\]]] getNet]
  set wdata_net($bit) ""
  foreach term [$wdata_n getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && ![leaf_cell $inst]} {
      set copy [[output_term $inst] getNet]
      if {$copy ne "NULL" && [value $copy] == [register_value $eco_wdata_register\[$bit\]]} {
        set wdata_net($bit) $copy
        break
      }
    }
  }
  if {$wdata_net($bit) eq ""} {
    error "write data bit $bit has no true copy"
  }
}

# Read-data hold registers of the bits that change, and the reset of the
# bridge: the widest net in the fan-in of all their D pins that forces each
# of them to 0
set read_bits [concat $eco_id_flip_bits $disable_bits]
set read_cones {}
foreach bit $read_bits {
  set hold($bit) [register $eco_rdata_register\[$bit\]]
  set hold_d($bit) [input_net $hold($bit) D]
  lappend read_cones [fanin_nets $hold_d($bit) $eco_cone_depth]
}
set bridge_reset_net ""
set widest 0
foreach net [lindex $read_cones 0] {
  set shared 1
  foreach cone [lrange $read_cones 1 end] {
    if {$net ni $cone} {
      set shared 0
      break
    }
  }
  set vector [value $net]
  if {!$shared || $vector == 0 || $vector == $mask} {
    continue
  }
  foreach bit $read_bits {
    if {[value $hold_d($bit)] & $vector} {
      set shared 0
      break
    }
  }
  if {$shared && [ones $vector] > $widest} {
    set bridge_reset_net $net
    set widest [ones $vector]
  }
}
if {$bridge_reset_net eq ""} {
  error "no net resets the read-data hold registers"
}
set valid_n_net [[output_term [register $eco_valid_register]] getNet]

# Index decodes of CONTROL and ID, inverted as the read mux uses them
set read_nets [lsort -unique [concat {*}$read_cones]]
set control_n_net [find_net $read_nets [inverse $control_vector] "the inverse CONTROL select"]
set id_n_net      [find_net $read_nets [inverse $id_vector] "the inverse ID select"]

# Partition pins and the buffer tree of prefetch_en_q that feeds them. Each
# tree net runs back through single-input cells to the register.
set prefetch_vector [register_value $eco_prefetch_register]
set tree_roots {}
foreach partition $partitions {
  set pin($partition) [[$block findInst $partition] findITerm $eco_partition_pin]
  set leaf($partition) [$pin($partition) getNet]
  if {[value $leaf($partition)] != $prefetch_vector} {
    error "$partition/$eco_partition_pin does not carry prefetch_en_q"
  }
  set net $leaf($partition)
  while {$net ne $prefetch_n_net} {
    set term [driver $net]
    if {$term eq "" || [leaf_cell [$term getInst]]} {
      error "$partition/$eco_partition_pin is not fed by a buffer tree"
    }
    set inputs {}
    foreach input [[$term getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "[[$term getInst] getName] in the tree of $partition has several inputs"
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq $prefetch_n_net && [lindex $inputs 0] ni $tree_roots} {
      lappend tree_roots [lindex $inputs 0]
    }
  }
}

# Clock leaf nets of the register file, with the places of their drivers
set clock_leaves [dict create]
dict for {register_name inst} $registers {
  if {[string match $eco_clock_registers $register_name]} {
    set net [[$inst findITerm CLK] getNet]
    dict set clock_leaves $net [place_of [driver $net]]
  }
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while its output is open.
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> island]} {
    continue
  }
  set allowed 0
  foreach pattern $eco_islands {
    set allowed [expr {$allowed || [string match $pattern $island]}]
  }
  if {$allowed && [[output_term $inst] getNet] eq "NULL"} {
    lappend free_spares $inst
  }
}

proc take_spare {master place} {
  set best ""
  foreach inst $::free_spares {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set gap [distance [list [$box xCenter] [$box yCenter]] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  set ::free_spares [lsearch -all -inline -not -exact $::free_spares $best]
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Wires of every signal net before the edits, to count the rerouted ones
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set wires_before [$net getName] [wire_digest $net]
  }
}

set touched [dict create]
set changes {}
set used    {}

# A spare's pin leaves its tie net, and an existing pin its old net. Spare
# gates are dont_touch, which odb enforces on every connection.
proc rewire {term net} {
  set inst [$term getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$term getNet]
  set pin [$inst getName]/[[$term getMTerm] getName]
  if {$old ne "NULL"} {
    $term disconnect
    dict set ::touched [$old getName] $old
    lappend ::changes [list cut [$old getName] $pin]
  }
  $term connect $net
  dict set ::touched [$net getName] $net
  lappend ::changes [list joined [$net getName] $pin]
  $inst setDoNotTouch $held
}

proc new_net {net_name} {
  set net [odb::dbNet_create $::block $net_name]
  lappend ::changes [list added $net_name ""]
  return $net
}

# A spare of the master near the place, with its output on a new net and its
# inputs on the nets given. Inputs left out stay tied.
proc spare_cell {master place output inputs function} {
  set inst [take_spare $master $place]
  set net [new_net $output]
  rewire [output_term $inst] $net
  foreach {pin input} $inputs {
    rewire [$inst findITerm $pin] $input
  }
  lappend ::used [list [$inst getName] $master $function]
  return $net
}

global_route -start_incremental

# Per-slice prefetch gate. The tree of prefetch_en_q carries prefetch_en_q &
# CONTROL[0] from here on, at the polarity it had.
set prefetch_gate_n [spare_cell OR2x2_ASAP7_75t_R [mean_place [list $prefetch $control_low]] \
  eco1_prefetch_gate_n [list A $prefetch_n_net B $control_low_n_net] \
  "prefetch gate, ~(prefetch_en_q & CONTROL\[0\]) into the prefetch enable tree"]
foreach root $tree_roots {
  rewire $root $prefetch_gate_n
}

# Disable registers beside CONTROL: the flop holds the true value, so its QN
# is the disable's inverse that each slice's enable needs.
set control_place [mean_place [list $control_low $control_high]]
for {set slice 0} {$slice < $disable_count} {incr slice} {
  set bit  [lindex $disable_bits $slice]
  set flop [take_spare DFFHQNx1_ASAP7_75t_R $control_place]
  lappend used [list [$flop getName] DFFHQNx1_ASAP7_75t_R "prefetch_disable_q\[$slice\], CONTROL\[$bit\]"]
  set disable_flop($slice) $flop
  set disable_n($slice) [new_net eco1_prefetch_disable_${slice}_n]
  rewire [output_term $flop] $disable_n($slice)

  set nearest ""
  dict for {net place} $clock_leaves {
    if {$nearest eq "" || [distance $place [centre $flop]] < $nearest_gap} {
      set nearest $net
      set nearest_gap [distance $place [centre $flop]]
    }
  }
  rewire [$flop findITerm CLK] $nearest

  set flop_place [centre $flop]
  set disable($slice) [spare_cell INVx1_ASAP7_75t_R $flop_place eco1_prefetch_disable_$slice \
    [list A $disable_n($slice)] "prefetch_disable_q\[$slice\] from QN"]
  set next [spare_cell AO22x1_ASAP7_75t_R $flop_place eco1_prefetch_disable_${slice}_load \
    [list A1 $load_net A2 $wdata_net($bit) B1 $load_n_net B2 $disable($slice)] \
    "hold or load of prefetch_disable_q\[$slice\] from reg_wdata\[$bit\]"]
  set d [spare_cell AND2x2_ASAP7_75t_R $flop_place eco1_prefetch_disable_${slice}_d \
    [list A $reset_n_net B $next] "synchronous reset of prefetch_disable_q\[$slice\]"]
  rewire [$flop findITerm D] $d
}

# Read data. A read of CONTROL takes each disable in, and a read of ID flips
# bits 1:0, both only where the bridge takes the read data.
set read_place [mean_place [lmap bit $read_bits {set hold($bit)}]]
set capture_n [spare_cell OR2x2_ASAP7_75t_R $read_place eco1_read_capture_n \
  [list A $valid_n_net B $bridge_reset_net] "read data capture, inverted"]
set capture_control [spare_cell NOR2x1_ASAP7_75t_R $read_place eco1_read_control \
  [list A $capture_n B $control_n_net] "capture of a CONTROL read"]
set capture_id [spare_cell NOR2x1_ASAP7_75t_R $read_place eco1_read_id \
  [list A $capture_n B $id_n_net] "capture of an ID read"]
for {set slice 0} {$slice < $disable_count} {incr slice} {
  set bit [lindex $disable_bits $slice]
  set read_d [spare_cell AO21x1_ASAP7_75t_R [centre $hold($bit)] eco1_rdata_$bit \
    [list A1 $capture_control A2 $disable($slice) B $hold_d($bit)] "CONTROL\[$bit\] read back"]
  rewire [$hold($bit) findITerm D] $read_d
}
foreach bit $eco_id_flip_bits {
  set read_d [spare_cell XOR2x1_ASAP7_75t_R [centre $hold($bit)] eco1_rdata_$bit \
    [list A $hold_d($bit) B $capture_id] "ID\[$bit\] flip"]
  rewire [$hold($bit) findITerm D] $read_d
}

# Slice enables under each partition's pins, the farthest first so that it
# takes the repeaters nearest its line. The flop's QN is weak, so a long
# disable wire starts at a repeater beside it and gets more at even steps
# along the strip.
set partition_order [lsort -real -decreasing -index 1 [lmap partition $partitions {
  list $partition [distance [place_of $pin($partition)] [centre $disable_flop([lsearch $partitions $partition])]]
}]]
foreach entry $partition_order {
  set partition [lindex $entry 0]
  set slice  [lsearch $partitions $partition]
  set length [microns [lindex $entry 1]]
  set target [place_of $pin($partition)]
  set source [centre $disable_flop($slice)]
  set steps  {}
  if {$length > $eco_launch_length} {
    set repeaters [expr {int(ceil($length / $eco_repeater_reach)) - 1}]
    lappend steps 0.0
    for {set step 1} {$step <= $repeaters} {incr step} {
      lappend steps [expr {double($step) / ($repeaters + 1)}]
    }
  }
  set far $disable_n($slice)
  set step 0
  foreach fraction $steps {
    incr step
    set point [list [expr {round([lindex $source 0] + $fraction * ([lindex $target 0] - [lindex $source 0]))}] \
                    [expr {round([lindex $source 1] + $fraction * ([lindex $target 1] - [lindex $source 1]))}]]
    set far [spare_cell $eco_repeater $point eco1_prefetch_disable_${slice}_n_$step \
      [list A $far] "repeater $step of prefetch_disable_q\[$slice\] toward $partition"]
  }
  set enable [new_net eco1_${partition}_prefetch_en]
  rewire $pin($partition) $enable
  set inst [take_spare AND2x2_ASAP7_75t_R $target]
  rewire [output_term $inst] $enable
  rewire [$inst findITerm A] $leaf($partition)
  rewire [$inst findITerm B] $far
  lappend used [list [$inst getName] AND2x2_ASAP7_75t_R "$partition/$eco_partition_pin"]
}

# ----------------------------------------------------------------------------
# Logic check
# ----------------------------------------------------------------------------

# The edited nets are evaluated again against release 1.2's register
# transfer: each disable register's next state, each slice's enable and the
# read data that the bridge takes.
set hold_before [dict create]
foreach bit $read_bits {
  dict set hold_before $bit [value $hold_d($bit)]
}
set capture_vector [expr {$valid_vector & [inverse [value $bridge_reset_net]]}]
set values [dict filter $values script {key vector} {dict exists $leaf_nets $key}]
set enable_vector [expr {$prefetch_vector & [register_value $eco_control_register\[0\]]}]
for {set slice 0} {$slice < $disable_count} {incr slice} {
  set bit [lindex $disable_bits $slice]
  set state [inverse [value $disable_n($slice)]]
  set wdata [register_value $eco_wdata_register\[$bit\]]
  set write [expr {$strobe_vector & $control_vector}]
  set expected [expr {[inverse $reset_vector] & (($write & $wdata) | ([inverse $write] & $state))}]
  if {[value [input_net $disable_flop($slice) D]] != $expected} {
    error "prefetch_disable_q\[$slice\] does not load, hold or reset as release 1.2 does"
  }
  set partition [lindex $partitions $slice]
  if {[value [$pin($partition) getNet]] != [expr {$enable_vector & [inverse $state]}]} {
    error "$partition/$eco_partition_pin is not prefetch_en_q & CONTROL\[0\] & ~prefetch_disable_q\[$slice\]"
  }
  set expected [expr {[dict get $hold_before $bit] | ($capture_vector & $control_vector & $state)}]
  if {[value [input_net $hold($bit) D]] != $expected} {
    error "a read of CONTROL does not return bit $bit"
  }
}
foreach bit $eco_id_flip_bits {
  set expected [expr {[dict get $hold_before $bit] ^ ($capture_vector & $id_vector)}]
  if {[value [input_net $hold($bit) D]] != $expected} {
    error "a read of ID does not flip bit $bit"
  }
}
puts "eco: the edited logic matches release 1.2 on $eco_vectors vectors"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again. All other
# wires are kept, though the router may move some to make way.
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/${name}_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set rerouted {}
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $wires_before $net_name] || [dict get $wires_before $net_name] ne [wire_digest $net]} {
    lappend rerouted $net_name
  }
}

# Extraction drops the router's patches, so the layout is saved first.
write_db  $result_dir/$name.odb
write_def $result_dir/$name.def
write_verilog -remove_cells [list $tap_cell] $result_dir/$name.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_dir/${name}_changes.rpt w]
puts $report "# Spares used: instance, cell, function"
foreach entry $used {
  puts $report [format "spare   %-34s %-22s %s" {*}$entry]
}
puts $report "\n# Nets cut, joined and added: net, pin"
foreach entry $changes {
  puts $report [format "%-7s %-40s %s" {*}$entry]
}
puts $report "\n# Rerouted nets"
foreach net_name [lsort $rerouted] {
  puts $report "rerouted $net_name"
}
puts $report [format "\nspares used %d, nets touched %d, nets added %d, nets rerouted %d" \
  [llength $used] [dict size $touched] [llength [lsearch -all -index 0 $changes added]] [llength $rerouted]]
close $report
puts "eco: [llength $used] spares, [dict size $touched] nets touched, [llength $rerouted] nets rerouted"

report_routed_timing $name
