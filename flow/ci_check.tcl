# ============================================================================
# ci_check.tcl  Constraint, macro and supply checks after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "5_global"}]
read_libraries
read_db $result_dir/$stage.odb
tee -variable sdc_messages -quiet {read_constraints}

set block    [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "CHECK FAIL: $text"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-0366|STA-0363|STA-0364|STA-0365|STA-0101|STA-0473|STA-0471|not found|names nothing|does nothing} $line]} {
    fail "constraint matches nothing: [string trim $line]"
  }
}

# An input pin without a net is a scan input not yet stitched, not an endpoint.
tee -variable setup_text -quiet {check_setup -unconstrained_endpoints -verbose}
set unconstrained 0
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set slash [string last / $name]
  if {$slash > 0} {
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$term ne "NULL" && [$term getNet] eq "NULL"} {
        continue
      }
    }
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    fail "unconstrained endpoint $name"
  }
}
if {$unconstrained > 10} {
  fail "[expr {$unconstrained - 10}] more unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[is_supply $term]} {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$term getSigType]} {
        incr open_supplies
        if {$open_supplies <= 10} {
          fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "supply $net_name has no pin"
    continue
  }
  # Cells are legal only after detailed placement, so earlier stages check
  # the grid as planned.
  set options [expr {$stage in {7_detail} ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net_name {*}$options -error_file $report_dir/ci_grid_$net_name.rpt} message]} {
    fail "supply $net_name grid is not connected: $message"
  }
}

set report [open $report_dir/ci_check.rpt w]
puts $report "stage $stage"
puts $report "failures [llength $failures]"
foreach text $failures {
  puts $report $text
}
close $report

if {[llength $failures]} {
  puts "ci check: [llength $failures] failures"
  exit 1
}
puts "ci check: passed"
