# ============================================================================
# scan_swap.tcl  Plain flops replaced by scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

load_stage 3_power

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net, made if the netlist left the port unread
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Flops named by the settings stay off the chains, such as the first stage of
# a synchronizer and the asynchronous TCK domain.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    incr skipped
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "scan twin $twin is not in the libraries"
  }
  # The scan flop has two more pins, so it replaces the flop under its name.
  set name   [$inst getName]
  set nets   {}
  foreach term [$inst getITerms] {
    if {![is_supply $term] && [$term getNet] ne "NULL"} {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops swapped, $skipped left plain"

global_connect
set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "plain   $skipped"
close $report

save_stage 4_scan_swap
