# ============================================================================
# common.tcl  Libraries, constraints and checkpoints shared by stages
# ============================================================================

# Results repeat exactly only at a fixed thread count.
set_thread_count 6

set level      $::env(FLOW_LEVEL)
set result_dir $::env(FLOW_RESULTS)
set report_dir $::env(FLOW_REPORTS)
file mkdir $result_dir $report_dir

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

proc read_libraries {} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# Setup is closed at the slow corner and hold at both. The SRAMs have a
# typical view alone, which stands in at either corner. A hardened partition
# has a view for each corner (FAST_MACRO_LIB_FILES).
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  set fast_macros $::env(MACRO_LIB_FILES)
  if {[info exists ::env(FAST_MACRO_LIB_FILES)]} {
    set fast_macros $::env(FAST_MACRO_LIB_FILES)
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $fast_macros] {
    read_liberty -corner fast $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# The flow times the functional mode with scan_en and scan_mode free, so that
# shift paths also get hold repair. Case analysis on them is dropped here.
proc read_constraints {} {
  read_on_wires $::env(FLOW_SDC)
  foreach name {scan_en scan_mode} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      catch {unset_case_analysis $port}
    }
  }
}

proc load_stage {name {corners single}} {
  if {$corners eq "both"} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $::result_dir/$name.odb
  if {[info exists ::env(MODE_SDC)]} {
    read_mode_constraints $::env(MODE_SDC)
  } else {
    read_constraints
  }
  set_dont_use $::dont_use_cells
}

# A sign-off mode's own constraints, with its case analysis kept
proc read_mode_constraints {sdc} {
  read_on_wires $sdc
}

# Once the tree stands, the port budgets count from the register nearest the
# mean clock arrival, and the constraints pick it as they are read. Without
# wire parasitics that pick was 50 ps late at the top's fast corner, and hold
# repair then padded the ports. The constraints are therefore read on ideal
# clocks first, the wires estimated (or extracted once routed), and read again.
proc read_on_wires {sdc} {
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$built} {
    set ::clock_tree_built 0
    read_sdc $sdc
    source $::env(RC_SCRIPT)
    set_propagated_clock [all_clocks]
    if {[has_wires]} {
      extract_routed
    } else {
      if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
      }
      estimate_parasitics -placement
    }
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  source $::env(RC_SCRIPT)
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

proc has_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Weak cells and flops without a scan twin stay out of repair.
set dont_use_cells {
  *x1p*_ASAP7*  *xp*_ASAP7*  SDF*  ICG*  DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*
}

proc save_stage {name} {
  write_db  $::result_dir/$name.odb
  write_def $::result_dir/$name.def
}

proc report_to {name script} {
  set path $::report_dir/$name
  uplevel 1 "$script > $path"
}

proc is_supply {term} {
  expr {[$term getSigType] in {POWER GROUND}}
}

# Worst and total negative slack of setup and hold at each corner, in ps
proc report_corner_slack {name} {
  set summary [open $::report_dir/$name w]
  puts $summary [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set figures {}
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -format end -group_path_count 100000 -endpoint_path_count 1
      }
      set worst 1e9
      set total 0.0
      foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
          set worst [expr {min($worst, $slack)}]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
      }
      lappend figures $worst $total
    }
    puts $summary [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}$figures]
  }
  close $summary
}

# Extracted parasitics for both corners, then setup, hold and limits
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef $::result_dir/extracted_[pid].spef
  write_spef $spef
  set corners [lmap scene [sta::scenes] {$scene name}]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  file delete $spef
}

proc report_routed_timing {name} {
  extract_routed
  report_corner_slack ${name}_slack.rpt
  report_to ${name}_timing.rpt {report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew}}
  report_to ${name}_hold.rpt   {report_checks -path_delay min -group_path_count 10 -format full -fields {fanout cap slew}}
  report_to ${name}_checks.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_to ${name}_area.rpt   {report_design_area}
  report_to ${name}_skew.rpt   {report_clock_skew}
}
