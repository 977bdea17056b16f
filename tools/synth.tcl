# ============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ============================================================================

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set threads  [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 6}]
file mkdir $out

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first file sets the time unit (ps).
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Flops without a scan twin are barred, so that every plain flop can be swapped
# for SDFH or SDFL after the floorplan. The platform's weak cells stay barred.
set_dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  SDF*  ICG*
  DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*
  DHL*  DLL*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers are kept one for one with the RTL, so that equivalence and the
# reset check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set rtl_options {}
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
set files {}
foreach line [split [string trim [read [open $::env(SYNTH_FILES)]]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
read_rtl -top $top -include rtl/common {*}$rtl_options {*}$files
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                 > $out/results.rpt
report_cell_usage              > $out/cell_usage.rpt
report_checks -path_count 20   > $out/timing.rpt
report_estimate                > $out/estimate.rpt

write_netlist $out/$top.v
write_register_record $out/registers.tsv
