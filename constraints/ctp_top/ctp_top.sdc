# ============================================================================
# ctp_top.sdc  Clocks, ports and crossings of the top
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
# Clocks
# ----------------------------------------------------------------------------

# Core period, L2 and fabric budgets, and the core cycles that stand in for
# one shift cycle in the flow, for each speed grade
set grade_values {
  850  {1176  470  590  8}
  950  {1052  420  528  9}
}
lassign [dict get $grade_values $ctp_grade] core_period l2_budget fabric_budget shift_cycles
set shift_hold [expr {$shift_cycles - 1}]

set clk_period  [expr {$ctp_mode eq "shift" ? 10000 : $core_period}]
set apb_period  10000
set tck_period  40000

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

  # The walker's BIST select register steers the input muxes of the filter
  # and the fill buffer. It is 0 in use and 1 for a whole BIST run. The kit's
  # flops drive QN only, so that pin takes the inverse.
  if {$bist_select ne ""} {
    foreach select_pin [get_pins -quiet u_walker.u_march.bist_sel*/QN] {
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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written without drivers, since the model would count
# a driver into every arc of its pin.
if {!$ctp_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk jtag_tck}]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal edge before.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_pclk]
set tap_clock  [at_mean_arrival jtag_tck]

# L2 slices
set l2_inputs  [get_ports {l2_req_valid* l2_req_data*}]
set l2_outputs [get_ports {l2_req_ready* l2_rsp_valid* l2_rsp_id* l2_rsp_data*}]
set_input_delay  {*}$core_clock -max $l2_budget $l2_inputs
set_input_delay  {*}$core_clock -min 0          $l2_inputs
set_output_delay {*}$core_clock -max $l2_budget $l2_outputs
set_output_delay {*}$core_clock -min 0          $l2_outputs

# Fabric
set fabric_inputs  [get_ports {fab_req_ready fab_rsp_valid fab_rsp_data* fab_rsp_id* fab_rsp_last}]
set fabric_outputs [get_ports {fab_req_valid fab_req_addr* fab_req_id* fab_rsp_ready}]
set_input_delay  {*}$core_clock -max $fabric_budget $fabric_inputs
set_input_delay  {*}$core_clock -min 0              $fabric_inputs
set_output_delay {*}$core_clock -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_clock -min 0              $fabric_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 4500 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# JTAG. TDO leaves on the falling edge of TCK, so its budget counts from
# that edge and the board has half of the period, as the TAP has.
set_input_delay  {*}$tap_clock -max 20000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$tap_clock -min 0     [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap_clock -clock_fall -max 20000 [get_ports jtag_tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0     [get_ports jtag_tdo]

# Scan
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_clock -max 4500 $scan_outputs
set_output_delay {*}$core_clock -min 0    $scan_outputs

# The chains reach scan_in only once they are stitched in layout
set scan_stitched [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]
if {$ctp_mode eq "shift" || $ctp_scan_free} {
  set_input_delay {*}$core_clock -max 4500 $scan_inputs
  set_input_delay {*}$core_clock -min 0    $scan_inputs
}
if {$ctp_mode ne "shift" && !$ctp_scan_free} {
  # scan_en is held low outside shift, so every scan_out is gated to 0 at
  # the top. The partitions' timing views cannot show that gate.
  set_false_path -to $scan_outputs
}
if {$ctp_mode ne "shift" && !$ctp_scan_free && $scan_stitched} {
  # scan_en is held low outside shift, so no chain takes its first bit from
  # scan_in. The ports carry no budget here, and chain 32 starts on apb_pclk,
  # so they keep a one-period bound as asynchronous inputs.
  set_max_delay $clk_period -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
}

if {$ctp_scan_free} {
  # Free scan controls change only between patterns and are timed at the
  # shift period in sign-off. A few core cycles stand in for one shift cycle.
  set_input_delay  {*}$core_clock -max 4500 [get_ports scan_en]
  set_input_delay  {*}$core_clock -min 0    [get_ports scan_en]
  # scan_mode only selects the raw resets into the synchronizers' clears and
  # is static in every mode, which sign-off sets by case analysis. Left timed
  # here, its 4.5 ns budget meets the one-period reset bound and the flow
  # would repair a path that never toggles.
  set_false_path -from [get_ports scan_mode]
  if {!$ctp_views} {
    set scan_ports [get_ports {scan_en scan_in*}]
    # Scan ports run at the shift rate
    set_multicycle_path $shift_cycles -setup -from $scan_ports
    set_multicycle_path $shift_hold   -hold  -from $scan_ports
    # Scan outputs run at the shift rate
    set_multicycle_path $shift_cycles -setup -to $scan_outputs
    set_multicycle_path $shift_hold   -hold  -to $scan_outputs
    # The one-period bound between the core and APB clocks below would
    # override the shift multicycle on scan_en and scan_in into the APB
    # chain's flops.
    set_max_delay [expr {$shift_cycles * $clk_period}] -from [get_ports {scan_en scan_in*}] -to [get_clocks apb_pclk]
  }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset asserts at once through the synchronizers' clears. The bound keeps
# its skew to every synchronizer within one core cycle, and with scan_mode set
# it is the tester's reset straight into the reset pipeline.
set reset_ports [get_ports {rst_n apb_presetn jtag_trst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
# Removal is met by the synchronizers, which release on their own clock
set_false_path -hold -from $reset_ports

# The L2 request ports close straight from the core synchronizer's clear. The
# specification allows 2 ns from rst_n to l2_req_ready, within the two edges
# before a partition could take a request in reset.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports l2_req_ready*]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

if {$ctp_mode ne "shift"} {
  # APB bridge handshake. Request and acknowledge are toggles into two-flop
  # synchronizers, and the held command and read data are sampled only after
  # the toggle has passed them, at least two core cycles later. One core
  # period bounds both, so the data always arrives first.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
  # Hold across the APB crossing has no meaning between unrelated clocks
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
}

# BIST start handshake and status. The start request and its acknowledge are
# toggles into two-flop synchronizers, done is a level into one, and the fail
# bits are static while the synchronized done selects them. One core period
# bounds each path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# Hold across the TAP crossing has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
