# ============================================================================
# flat_timing.tcl  Flat timing and clock arrival across both levels
# ============================================================================

# One session for each mode and corner. The top netlist is linked with the
# partition's netlist under each of its four instances, and each instance
# takes the partition's parasitics. Times are in ps, the kit's Liberty unit.
set_thread_count 4

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out_dir    $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set top_tree   $::env(FLAT_TOP_TREE)
file mkdir $out_dir

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

proc clock_pin_of {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set found [get_pins -quiet $cell/CLK]
  if {![llength $found]} {
    set found [get_pins -quiet $cell/*clk]
  }
  return $found
}

proc held {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A grade suffix (_950) picks that grade's mode file, and none the 850 MHz one
set grade    [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : ""}]
set sdc_file [expr {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne "" ? $::env(FLAT_SDC) : "constraints/ctp_top/$mode$grade.sdc"}]
puts "flat timing $mode $corner: constraints $sdc_file"
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
              $sdc_file {*}$::env(FLAT_LIBS)]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  lappend inputs $::env(FLAT_TOP_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    fault "missing input $path"
  }
}
if {[llength $faults]} {
  exit 1
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design ctp_top

foreach name $partitions {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "ctp_slice"} {
    fault "no partition instance $name in the top netlist"
  }
}
if {[llength $faults]} {
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach name $partitions {
  read_spef -path $name $::env(FLAT_SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Once the top's tree is built, the port budgets count from the mean clock
# arrival as in sign-off. Before it, the clocks stay ideal.
if {$top_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$top_tree} {
  set_propagated_clock [all_clocks]
}

# The partition's own constraints are not read in a flat session, so the
# two of its lines that still matter are repeated for each instance: the
# typical-only SRAM derate and the BIST select held by case analysis.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x28]

set bist_select [dict get {func 0 shift {} capture {} bist 1} $mode]
if {$bist_select ne ""} {
  foreach name $partitions {
    set select_pins [get_pins -quiet $name/u_bist.u_march.bist_sel*/QN]
    if {![llength $select_pins]} {
      fault "no BIST select register in $name"
    }
    foreach select_pin $select_pins {
      # BIST select held for the mode, inverted at QN
      set_case_analysis [expr {!$bist_select}] $select_pin
    }
  }
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set setup_wns [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {min(0.0, [sta::worst_slack_cmd min] * 1e12)}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out_dir/hold.rpt

# Paths through the partitions' pins, clock pins aside
set boundary {}
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
report_checks -path_delay max -through $boundary -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/boundary_hold.rpt

# The report holds one list for each path group, so the least of them is taken
proc least_slack {path} {
  set least ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack\s+\((MET|VIOLATED)\)} $line -> value]} {
      if {$least eq "" || $value < $least} {
        set least $value
      }
    }
  }
  close $file
  return $least
}
set boundary_setup [least_slack $out_dir/boundary_setup.rpt]
set boundary_hold  [least_slack $out_dir/boundary_hold.rpt]

# Unconstrained ends, each listed by check_setup -verbose. An end whose own
# clock, or the clock of every register that feeds it, is held by case
# analysis cannot change in the mode, an input that nothing reads starts no
# path, and a scan input outside shift is read by nothing, so these are
# listed apart and not counted.
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.rpt
check_setup -verbose > $out_dir/check_setup.rpt

proc stopped {pin} {
  set own [clock_pin_of $pin]
  if {[llength $own] && [held $own]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start is_port]} {
      return 0
    }
    set clock_pin [clock_pin_of $start]
    if {![llength $clock_pin] || ![held $clock_pin]} {
      return 0
    }
  }
  return 1
}

# Outside shift scan_en is held low, so a scan flop's SI, which only
# scan_in feeds at the head of a chain, is read by nothing.
set scan_held [expr {$::env(FLAT_MODE) ne "shift"}]

set listed 0
set unconstrained 0
set held_ends 0
set file [open $out_dir/unconstrained.rpt]
set ends [open $out_dir/unconstrained_ends.txt w]
foreach line [split [read $file] "\n"] {
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $line -> verb count]} {
    set listed $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] && ![get_property $pin is_port] && [stopped $pin]} {
      incr held_ends
      puts $ends "held      $name"
    } elseif {$scan_held && [llength $pin] && ![get_property $pin is_port] && [get_name $pin] eq "SI"} {
      incr held_ends
      puts $ends "scan      $name"
    } elseif {[llength $pin] && [get_property $pin is_port] && [get_property $pin direction] eq "input"
              && [llength [get_fanout -from $pin -pin_levels 1]] == 1} {
      incr held_ends
      puts $ends "unread    $name"
    } else {
      incr unconstrained
      puts $ends "open      $name"
    }
  }
}
close $file
close $ends
if {$unconstrained + $held_ends != $listed} {
  fault "check_setup counts $listed unconstrained ends and lists [expr {$unconstrained + $held_ends}]"
}

if {$setup_wns < 0} {
  fault [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  fault [format "hold WNS %.1f ps" $hold_wns]
}
if {$unconstrained > 0} {
  fault "$unconstrained unconstrained endpoints, listed in unconstrained_ends.txt"
}

# ----------------------------------------------------------------------------
# Clock arrival at every register and macro clock pin
# ----------------------------------------------------------------------------

# Without the top's tree its clocks are ideal, so each partition's insertion
# is measured from the input of its root buffer, with the clocks propagated
# from there on and a set slew at that pin.
set root_slew $::env(FLAT_ROOT_SLEW)
set roots {}
if {!$top_tree} {
  set_propagated_clock [all_clocks]
  foreach name $partitions {
    foreach pin [get_pins -of_objects [get_nets $name/clk]] {
      if {[get_property $pin direction] eq "input" && [regexp {/.*/} [get_full_name $pin]]} {
        dict set roots $name $pin
      }
    }
    if {![dict exists $roots $name]} {
      fault "no clock root found in $name"
    }
  }
  set_assigned_transition $root_slew [dict values $roots]
}

# Latency midway between the early and late derated arrival, per clock
proc arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> clock early late]} {
      dict set found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  lappend clock_pins $pin
}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^fake(ram|regfile)} [get_property $cell ref_name]]} {
    foreach pin [get_pins -quiet [get_full_name $cell]/*clk] {
      lappend clock_pins $pin
    }
  }
}

proc level_of {name} {
  if {[regexp {^(u_slice[0-9]+)/} $name -> level]} {
    return $level
  }
  return top
}

set root_arrival {}
dict for {name pin} $roots {
  dict set root_arrival $name [arrivals $pin]
}

# Latency of each clock pin, counted from the clock port, or from the root
# buffer in a partition when the top has no tree
set latency {}
foreach pin $clock_pins {
  set name  [get_full_name $pin]
  set level [level_of $name]
  if {!$top_tree && $level eq "top"} {
    continue
  }
  dict for {clock value} [arrivals $pin] {
    if {!$top_tree} {
      set value [expr {$value - [dict get $root_arrival $level $clock]}]
    }
    dict set latency $name $clock $value
  }
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set clock_report [open $out_dir/clock.txt w]
puts $clock_report "# level clock pins mean min max (ps)"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach level [concat top $partitions] {
    set values {}
    dict for {name clocks} $latency {
      if {[level_of $name] eq $level && [dict exists $clocks $clock]} {
        lappend values [dict get $clocks $clock]
      }
    }
    if {[llength $values]} {
      puts $clock_report [format "level %-9s %-9s %6d %8.1f %8.1f %8.1f" $level $clock {*}[spread $values]]
    }
  }
}

# Registers on each side of a partition's links, the start and end of the
# worst path to each end through its pins
puts $clock_report "# link partition clock top_pins top_mean top_min top_max port_pins port_mean port_min port_max mean_gap worst_pair (ps)"
foreach name $partitions {
  set links {}
  foreach pin [get_pins $name/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![regexp {^(clk|scan_|l2_)} $port]} {
      lappend links $pin
    }
  }

  # Clock pins of the registers found, each once, on its own side
  set sides {top {} part {}}
  foreach path_end [find_timing_paths -through $links -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[get_property $pin is_port]} {
        continue
      }
      set clock_pin [clock_pin_of $pin]
      if {![llength $clock_pin]} {
        continue
      }
      set clock_name [get_full_name $clock_pin]
      set side [expr {[level_of $clock_name] eq "top" ? "top" : "part"}]
      dict set sides $side $clock_name 1
    }
  }

  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set values {top {} part {}}
    foreach side {top part} {
      foreach clock_name [dict keys [dict get $sides $side]] {
        if {[dict exists $latency $clock_name $clock]} {
          dict lappend values $side [dict get $latency $clock_name $clock]
        }
      }
    }
    if {![llength [dict get $values part]]} {
      continue
    }
    set part_figures [spread [dict get $values part]]
    if {[llength [dict get $values top]]} {
      set top_figures [spread [dict get $values top]]
      set gap   [expr {[lindex $part_figures 1] - [lindex $top_figures 1]}]
      set worst [expr {max(abs([lindex $part_figures 3] - [lindex $top_figures 2]), \
                           abs([lindex $top_figures 3] - [lindex $part_figures 2]))}]
      puts $clock_report [format "link  %-9s %-9s %6d %8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
                            $name $clock {*}$top_figures {*}$part_figures $gap $worst]
    } else {
      # The top is ideal before its tree: its registers stand at the edge
      puts $clock_report [format "link  %-9s %-9s %6s %8s %8s %8s %6d %8.1f %8.1f %8.1f %8s %8s" \
                            $name $clock - - - - {*}$part_figures - -]
    }
  }
}
close $clock_report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-8s %-3s %9.1f %11.1f %9.1f %11.1f %9s %9s %5d %5d  %s" \
                 $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
                 $boundary_setup $boundary_hold $unconstrained $held_ends \
                 [expr {[llength $faults] ? "FAIL" : "pass"}]]
close $summary
puts [format "worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]
puts "flat timing $mode $corner: [expr {[llength $faults] ? "failed" : "passed"}]"
if {[llength $faults]} {
  exit 1
}
