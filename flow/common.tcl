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

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# The flow times the functional mode with scan_en and scan_mode free, so that
# shift paths also get hold repair. Case analysis on them is dropped here.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  foreach name {scan_en scan_mode} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      catch {unset_case_analysis $port}
    }
  }
  source $::env(RC_SCRIPT)
}

proc load_stage {name} {
  read_libraries
  read_db $::result_dir/$name.odb
  read_constraints
  set_dont_use $::dont_use_cells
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
