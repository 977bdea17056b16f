# ============================================================================
# ctp_slice.sdc  Clock and port budgets of the partition
# ============================================================================

# The mode files set ctp_mode before they source this file. Times are in ps
# and loads in fF, the units of the kit's Liberty.
if {![info exists ctp_mode]} {
  set ctp_mode func
}
if {![info exists ctp_scan_free]} {
  set ctp_scan_free 0
}
if {![info exists ctp_views]} {
  set ctp_views 0
}
if {![info exists ctp_grade]} {
  set ctp_grade 850
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Core period, L2 budgets (input, output) and the core cycles that stand in
# for one shift cycle in the flow, for each speed grade
set grade_values {
  850  {1176  520  520  8}
  950  {1052  575  495  9}
}
lassign [dict get $grade_values $ctp_grade] core_period l2_input_budget l2_output_budget shift_cycles
set shift_hold [expr {$shift_cycles - 1}]

set clk_period [expr {$ctp_mode eq "shift" ? 10000 : $core_period}]

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

set scan_values {
  func    {0 0 0}
  shift   {1 1 {}}
  capture {0 1 {}}
  bist    {0 0 1}
}
lassign [dict get $scan_values $ctp_mode] scan_en_value scan_mode_value bist_select

if {!$ctp_scan_free} {
  # The tester holds scan_en and scan_mode for the whole of a mode and
  # changes them only between patterns.
  set_case_analysis $scan_en_value   [get_ports scan_en]
  set_case_analysis $scan_mode_value [get_ports scan_mode]

  # The BIST engine's select register steers the input muxes of the nine
  # macros. It is 0 in use and 1 for a whole BIST run. The kit's flops drive
  # QN only, so that pin takes the inverse.
  if {$bist_select ne ""} {
    foreach select_pin [get_pins -quiet u_bist.u_march.bist_sel*/QN] {
      # BIST select held for the mode, inverted at QN
      set_case_analysis [expr {!$bist_select}] $select_pin
    }
  }
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's SRAM views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x28]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written without drivers, since the model would count
# a driver into every arc of its pin, the clock pin's into all of them.
if {!$ctp_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal edge before.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# L2 slice: the top's budget and its port buffers and wire down to this edge
set l2_inputs  [get_ports {l2_req_valid l2_req_data*}]
set l2_outputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id* l2_rsp_data*}]
set_input_delay  {*}$core_clock -max $l2_input_budget  $l2_inputs
set_input_delay  {*}$core_clock -min 0                 $l2_inputs
set_output_delay {*}$core_clock -max $l2_output_budget $l2_outputs
set_output_delay {*}$core_clock -min 0                 $l2_outputs

# Links to the top, registered at both ends: the top keeps 60% of the cycle
# for its register and the wire along the row
set link_budget  [expr {0.6 * $clk_period}]
set link_inputs  [get_ports {rst_n miss_credit* fill_valid fill_kind fill_addr* fill_beat* fill_data* cfg_* bist_start}]
set link_outputs [get_ports {miss_valid miss_kind* miss_addr* fill_credit evt_* bist_done bist_fail*}]
set_input_delay  {*}$core_clock -max $link_budget $link_inputs
set_input_delay  {*}$core_clock -min 0            $link_inputs
set_output_delay {*}$core_clock -max $link_budget $link_outputs
set_output_delay {*}$core_clock -min 0            $link_outputs

# Scan: the top's 4.5 ns and its wire from the south edge
set scan_budget  4600
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0            $scan_outputs

# The chains reach scan_in only once they are stitched in layout
set scan_stitched [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]
if {$ctp_mode eq "shift" || $ctp_scan_free || $scan_stitched} {
  set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
  set_input_delay {*}$core_clock -min 0            $scan_inputs
}
if {$ctp_mode ne "shift" && !$ctp_scan_free && $scan_stitched} {
  # scan_en is held low outside shift, so no chain takes its first bit from
  # scan_in
  set_false_path -from $scan_inputs
}

if {$ctp_scan_free} {
  # Free scan controls change only between patterns and are timed at the
  # shift period in sign-off. A few core cycles stand in for one shift cycle.
  set_input_delay  {*}$core_clock -max 4500 [get_ports {scan_en scan_mode}]
  set_input_delay  {*}$core_clock -min 0    [get_ports {scan_en scan_mode}]
}

# The timing views take arcs alone, so they get no path exceptions
if {$ctp_scan_free && !$ctp_views} {
  set scan_ports [get_ports {scan_en scan_mode scan_in*}]
  # Scan ports run at the shift rate
  set_multicycle_path $shift_cycles -setup -from $scan_ports
  set_multicycle_path $shift_hold   -hold  -from $scan_ports
  # Scan outputs run at the shift rate
  set_multicycle_path $shift_cycles -setup -to $scan_outputs
  set_multicycle_path $shift_hold   -hold  -to $scan_outputs
}
