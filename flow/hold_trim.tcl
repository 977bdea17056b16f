# ============================================================================
# hold_trim.tcl  Last ECO on the routed top: hold buffers traded against
#                setup where the fast corner leaves room, and thin hold padded
# ============================================================================
#
# The routed repair passes close setup at the slow corner and hold at the
# fast one, each in its own session. Hold repair pads an endpoint for the
# worst of what it sees, and an input port's padding can then take most of
# a cycle's setup at the slow corner while the fast corner keeps several
# times the hold it needs. This stage makes that trade explicitly, from the
# slacks of every sign-off mode at both corners.
#
# TRIM_PHASE measure: one session (MODE_SDC, one corner's libraries) writes
#   $TRIM_DIR/ends_$TRIM_SESSION.tsv   every endpoint's worst setup and
#                                      hold slack (ps)
#   $TRIM_DIR/paths_$TRIM_SESSION.tsv  the cells and their delays on the
#                                      worst setup and hold path of each
#                                      watched endpoint
#   Watched are the endpoints under TRIM_SETUP_TARGET or TRIM_HOLD_FLOOR in
#   this session or in the watch files of the sessions before it
#   (TRIM_WATCH).
# TRIM_PHASE apply: reads every session's files (TRIM_SESSIONS) and
#   - removes, at each endpoint whose worst setup slack lies under
#     TRIM_SETUP_TARGET, hold buffers from the chain of single-load hold
#     buffers right ahead of it, as few as give the target, while hold at
#     every session keeps TRIM_HOLD_KEEP after their delay and a wire
#     allowance (TRIM_WIRE_PS) for each;
#   - puts one buffer ahead of each endpoint whose worst hold slack lies
#     under TRIM_HOLD_FLOOR, where its setup slack keeps TRIM_PAD_SETUP_KEEP;
#   then legalizes, routes the changed nets again and saves TRIM_TO. Each
#   decision and its figures go to $TRIM_DIR/trim.rpt.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

set phase    $::env(TRIM_PHASE)
set from     $::env(TRIM_FROM)
set trim_dir $::env(TRIM_DIR)
file mkdir $trim_dir

set setup_target   $::env(TRIM_SETUP_TARGET)
set hold_floor     $::env(TRIM_HOLD_FLOOR)
set hold_keep      $::env(TRIM_HOLD_KEEP)
set wire_ps        $::env(TRIM_WIRE_PS)
set pad_setup_keep $::env(TRIM_PAD_SETUP_KEEP)
set pad_cell       $::env(TRIM_PAD_CELL)

set ::clock_tree_built 1
load_stage $from single
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Reading the timer's reports
# ----------------------------------------------------------------------------

# Every endpoint's worst slack on one side, as a dict of pin name to ps.
# A line of the end format that names an endpoint and gives no slack stops
# the stage, so that no endpoint is lost to the parser.
proc endpoint_slacks {side} {
  with_output_to_variable text {
    report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1
  }
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^(max_delay|min_delay)/} $line] ||
        [regexp {^\s*(Required|Endpoint|-+$)} $line] || [regexp {^\s+Delay\s+Delay} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+\([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} \
           $line -> pin required arrival slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
      continue
    }
    error "hold_trim: unparsed line of the endpoint report: '$line'"
  }
  return $slacks
}

# Cells on the worst path of one side to a pin: a list of {instance delay}
# in ps, from the full report. The path must end at the pin asked for.
proc path_cells {pin side} {
  with_output_to_variable text {
    report_checks -to [get_pins $pin] -path_delay $side -format full
  }
  set cells {}
  set ended 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} \
           $line -> delay time inst port cell]} {
      lappend cells [list $inst $delay]
    }
    if {[regexp {data arrival time} $line]} {
      set ended 1
      break
    }
  }
  if {!$ended} {
    error "hold_trim: no $side path found to $pin"
  }
  return $cells
}

proc read_table {path} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $file
  return $rows
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

if {$phase eq "measure"} {
  set session $::env(TRIM_SESSION)
  extract_routed
  set setup [endpoint_slacks max]
  set hold  [endpoint_slacks min]
  puts [format "%s: %d setup and %d hold endpoints" $session [dict size $setup] [dict size $hold]]
  if {[dict size $setup] == 0 || [dict size $hold] == 0} {
    error "hold_trim: $session reports no endpoints"
  }

  set ends [open $trim_dir/ends_$session.tsv w]
  dict for {pin slack} $setup {
    puts $ends "$pin\tmax\t$slack"
  }
  dict for {pin slack} $hold {
    puts $ends "$pin\tmin\t$slack"
  }
  close $ends

  set watch {}
  dict for {pin slack} $setup {
    if {$slack < $setup_target} {
      dict set watch $pin 1
    }
  }
  dict for {pin slack} $hold {
    if {$slack < $hold_floor} {
      dict set watch $pin 1
    }
  }
  foreach file [expr {[info exists ::env(TRIM_WATCH)] ? $::env(TRIM_WATCH) : {}}] {
    foreach row [read_table $file] {
      dict set watch [lindex $row 0] 1
    }
  }
  set watch_file [open $trim_dir/watch_$session.tsv w]
  set paths [open $trim_dir/paths_$session.tsv w]
  foreach pin [lsort [dict keys $watch]] {
    puts $watch_file $pin
    foreach side {max min} {
      set slacks [expr {$side eq "max" ? $setup : $hold}]
      if {![dict exists $slacks $pin]} {
        continue
      }
      foreach cell [path_cells $pin $side] {
        puts $paths "$pin\t$side\t[lindex $cell 0]\t[lindex $cell 1]"
      }
    }
  }
  close $paths
  close $watch_file
  puts "$session: [dict size $watch] endpoints watched"
  exit
}

if {$phase ne "apply"} {
  error "hold_trim: TRIM_PHASE is '$phase', not measure or apply"
}

# ----------------------------------------------------------------------------
# Decide
# ----------------------------------------------------------------------------

set sessions $::env(TRIM_SESSIONS)
set worst_setup [dict create]
set worst_hold  [dict create]
set hold_by     [dict create]
set delays      [dict create]
foreach session $sessions {
  set corner [lindex [split $session _] end]
  foreach row [read_table $trim_dir/ends_$session.tsv] {
    lassign $row pin side slack
    if {$side eq "max" && $corner eq "slow"} {
      if {![dict exists $worst_setup $pin] || $slack < [dict get $worst_setup $pin]} {
        dict set worst_setup $pin $slack
      }
    } elseif {$side eq "min"} {
      dict set hold_by $pin $session $slack
      if {![dict exists $worst_hold $pin] || $slack < [dict get $worst_hold $pin]} {
        dict set worst_hold $pin $slack
      }
    }
  }
  foreach row [read_table $trim_dir/paths_$session.tsv] {
    lassign $row pin side inst delay
    dict set delays $pin $session $side $inst $delay
  }
}

set block [ord::get_db_block]
set log [open $trim_dir/trim.rpt w]
puts $log "# Hold trim on $from: setup target $setup_target ps, hold kept $hold_keep ps,"
puts $log "# wire allowance $wire_ps ps a buffer, hold floor $hold_floor ps, pad setup kept $pad_setup_keep ps"
puts $log "# sessions: $sessions"

# Hold buffers in a chain of single loads right ahead of an endpoint,
# nearest first
proc hold_tail {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return {}
  }
  set tail {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend tail [$inst getName]
    set iterm [$inst findITerm A]
  }
  return $tail
}

set removals {}
dict for {pin slack} $worst_setup {
  if {$slack >= $setup_target} {
    continue
  }
  set tail [hold_tail $pin]
  set need [expr {$setup_target - $slack}]
  puts $log [format "setup %-60s worst %7.1f ps, needs %5.1f ps, hold buffers ahead: %s" $pin $slack $need $tail]
  if {![llength $tail] || ![dict exists $hold_by $pin]} {
    puts $log "  left alone: no hold buffer or no hold figures"
    continue
  }
  set chosen {}
  set gain 0.0
  set loss [dict create]
  foreach inst $tail {
    # Setup gain counted at the smallest delay that any slow session gives
    set inst_gain 1e9
    foreach session $sessions {
      if {[string match *_slow $session] && [dict exists $delays $pin $session max $inst]} {
        set inst_gain [expr {min($inst_gain, [dict get $delays $pin $session max $inst])}]
      }
    }
    if {$inst_gain == 1e9} {
      puts $log "  $inst: no slow setup delay, stop"
      break
    }
    # Hold lost counted at each session's own delay, plus the wire allowance
    set fits 1
    set trial $loss
    dict for {session hold} [dict get $hold_by $pin] {
      if {![dict exists $delays $pin $session min $inst]} {
        puts $log "  $inst: no hold delay in $session, stop"
        set fits 0
        break
      }
      set lost [expr {([dict exists $trial $session] ? [dict get $trial $session] : 0.0) +
                      [dict get $delays $pin $session min $inst] + $wire_ps}]
      dict set trial $session $lost
      if {$hold - $lost < $hold_keep} {
        puts $log [format "  %s: hold in %s would be %.1f ps, stop" $inst $session [expr {$hold - $lost}]]
        set fits 0
        break
      }
    }
    if {!$fits} {
      break
    }
    set loss $trial
    set gain [expr {$gain + $inst_gain}]
    lappend chosen $inst
    if {$gain >= $need} {
      break
    }
  }
  if {[llength $chosen]} {
    set after {}
    dict for {session lost} $loss {
      lappend after [format "%s %.1f" $session [expr {[dict get $hold_by $pin $session] - $lost}]]
    }
    puts $log [format "  remove %s: setup gain %.1f ps; hold after (ps): %s" $chosen $gain [join $after ", "]]
    lappend removals {*}$chosen
  }
}

set pads {}
dict for {pin slack} $worst_hold {
  if {$slack >= $hold_floor} {
    continue
  }
  set setup [expr {[dict exists $worst_setup $pin] ? [dict get $worst_setup $pin] : "none"}]
  if {$setup ne "none" && $setup < $pad_setup_keep} {
    puts $log [format "hold  %-60s worst %7.1f ps, setup %7.1f ps under %s: left alone" $pin $slack $setup $pad_setup_keep]
    continue
  }
  if {[$block findITerm $pin] eq "NULL"} {
    puts $log [format "hold  %-60s worst %7.1f ps: not a cell pin, left alone" $pin $slack]
    continue
  }
  puts $log [format "hold  %-60s worst %7.1f ps, setup %s ps: one %s ahead" $pin $slack $setup $pad_cell]
  lappend pads $pin
}

# ----------------------------------------------------------------------------
# Edit and route
# ----------------------------------------------------------------------------

if {![llength $removals] && ![llength $pads]} {
  puts $log "no change"
  close $log
  save_stage $::env(TRIM_TO)
  exit
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# The nets on both sides of a removed buffer become one, which keeps the
# name of one of them: both names are kept for their wires' removal.
set touched_names {}
foreach name $removals {
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![is_supply $net]} {
      lappend touched_names [$net getName]
    }
  }
}
# An empty list would take out every buffer of the design.
if {[llength $removals]} {
  remove_buffers {*}$removals
  foreach name $removals {
    if {[$block findInst $name] ne "NULL"} {
      error "hold_trim: $name is still in the design"
    }
  }
}

set pad_index 0
foreach pin $pads {
  set iterm [$block findITerm $pin]
  lappend touched_names [[$iterm getNet] getName]
  set new [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] \
             -buffer_name trim_hold_$pad_index -net_name trim_hold_net_$pad_index]
  incr pad_index
}
detailed_placement

# Nets of new or moved cells, and the merged nets, lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] &&
      $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![is_supply $net]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
puts $log "removed [llength $removals] hold buffers, added [llength $pads], rerouted [dict size $touched] nets"
close $log
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/hold_trim_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

save_stage $::env(TRIM_TO)
