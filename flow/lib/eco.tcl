source $::env(SCRIPTS_DIR)/util.tcl

set ::env(ECO_HOLD_MARGIN) [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 12 }]
# A level's clock figures (ECO_CLOCK_TCL) hold its port registers within
# ECO_PORT_WINDOW ps of the mean clock arrival.
set ::env(ECO_PORT_WINDOW) [expr { [env_var_exists_and_non_empty ECO_PORT_WINDOW] ? $::env(ECO_PORT_WINDOW) : 20 }]
set rounds [expr { [env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 3 }]
set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)
set library [file dirname [file normalize [info script]]]

# Runs one OpenROAD session on a script of this folder with its own log, and
# returns 1 if it failed
proc session { script log } {
  global library
  return [catch { exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $library/$script >& $::env(LOG_DIR)/$log }]
}

# Times a database of the results folder in one session a corner, prints a
# line a corner and returns the figures by corner. The first corner extracts
# the database and the others read its SPEF.
proc time_corners { db label } {
  set ::env(ECO_DB) $db
  set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/5_4_eco_$label.spef
  file delete $::env(ECO_SPEF)
  set figures {}
  foreach corner $::env(CORNERS) {
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_FIGURES) $::env(OBJECTS_DIR)/5_4_eco_${label}_$corner.txt
    set ::env(ECO_REPORT) $::env(REPORTS_DIR)/5_4_eco_${label}_$corner.rpt
    set start [clock seconds]
    if { [session eco_timing.tcl 5_4_eco_${label}_$corner.log] } {
      error "ECO: timing of $db at $corner failed, see 5_4_eco_${label}_$corner.log"
    }
    set file [open $::env(ECO_FIGURES)]
    set corner_figures [read -nonewline $file]
    close $file
    puts [format "ECO %-6s %-5s setup WNS %7.1f TNS %8.1f  hold WNS %6.1f TNS %7.1f ps  %d hold endpoints under %g ps  %d slew violations, worst %.0f ps  %d capacitance violations%s  %d s" \
      $label $corner [dict get $corner_figures setup_wns] [dict get $corner_figures setup_tns] \
      [dict get $corner_figures hold_wns] [dict get $corner_figures hold_tns] \
      [dict get $corner_figures under] $::env(ECO_HOLD_MARGIN) [dict get $corner_figures slews] \
      [dict get $corner_figures worst_slew] [dict get $corner_figures caps] \
      [expr { [dict exists $corner_figures window]
              ? [format "  port registers within %.1f ps" [dict get $corner_figures window]] : "" }] \
      [expr { [clock seconds] - $start }]]
    dict set figures $corner $corner_figures
  }
  unset ::env(ECO_CORNER)
  return $figures
}

# The figures that decide between the variants: worst setup and hold slack
# and their totals over the corners, and the limit violations summed
proc summary { figures violations } {
  set result [dict create setup_wns 1e9 setup_tns 0 hold_wns 1e9 hold_tns 0 under 0 slews 0 caps 0 \
    violations $violations]
  dict for {corner values} $figures {
    dict with values {
      dict set result setup_wns [expr { min([dict get $result setup_wns], $setup_wns) }]
      dict set result hold_wns [expr { min([dict get $result hold_wns], $hold_wns) }]
      dict incr result under $under
      dict incr result slews $slews
      dict incr result caps $caps
      dict set result setup_tns [expr { [dict get $result setup_tns] + $setup_tns }]
      dict set result hold_tns [expr { [dict get $result hold_tns] + $hold_tns }]
    }
    if { [dict exists $values window] } {
      dict set result window [expr { [dict exists $result window]
        ? max([dict get $result window], [dict get $values window]) : [dict get $values window] }]
    }
  }
  return $result
}

# The violations of a router report, one key a violation
proc violations { report } {
  set file [open $report]
  set text [read $file]
  close $file
  set keys {}
  foreach { all type bbox layer } [regexp -all -inline \
    {violation type: ([^\n]*)\n[^\n]*\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    lappend keys [list $type $layer $bbox]
  }
  if { [llength $keys] != [regexp -all {violation type:} $text] } {
    error "ECO: [file tail $report] has violations in a form that the stage does not read"
  }
  return $keys
}

# A round is kept over the best so far if it has no more slew and
# capacitance violations, a port register window within the specification's
# 25 ps or no wider than the best's, hold at 0 or above (or no worse than the
# best's), and a larger worst setup slack, or the same with a smaller total. Sizing in a
# later round can lose what an earlier one gained (the fifth layout's rounds
# gave -14.2, -11.5 and -14.0 ps).
proc better { candidate best } {
  if { [dict get $candidate slews] + [dict get $candidate caps] > [dict get $best slews] + [dict get $best caps] } {
    return 0
  }
  if { [dict exists $candidate window] && [dict exists $best window]
       && [dict get $candidate window] > max([dict get $best window], 25.0) } {
    return 0
  }
  set hold [dict get $candidate hold_wns]
  if { $hold < 0 && $hold < [dict get $best hold_wns] } {
    return 0
  }
  set setup [dict get $candidate setup_wns]
  set best_setup [dict get $best setup_wns]
  return [expr { $setup > $best_setup || ($setup == $best_setup
    && [dict get $candidate setup_tns] > [dict get $best setup_tns]) }]
}

# INPUT
# The base variant's routed database and SDC, copied in as 5_route_base, and
# its router report, whose violations the stage inherits and is not judged on
foreach name {5_route_base.odb 5_route_base.sdc 5_route_base_drc.rpt} {
  if { ![file exists $results/$name] } {
    error "ECO: $results/$name is missing; copy the base variant's 5_route.odb, 5_route.sdc and 5_route_drc.rpt there first"
  }
}
set start [clock seconds]
foreach name [glob -nocomplain -directory $results 5_route.* 5_route-failed.* 5_4_eco_*] {
  file delete $name
}
set base_violations [violations $results/5_route_base_drc.rpt]
puts "ECO: the base variant has [llength $base_violations] router violations"
set base [summary [time_corners 5_route_base.odb base] [llength $base_violations]]
set best $base
set best_db 5_route_base.odb
set best_label base

# ROUNDS
# Each round repairs the database of the round before, routes the changed
# nets again and times the result. The rounds stop once nothing is left to
# repair, when a round changes no cell, or when a round fails (its edits or
# its routing stop, or the router adds violations).
set failed ""
set current $best
set current_db $best_db
set current_label $best_label
for { set round 1 } { $round <= $rounds } { incr round } {
  if { [dict get $current under] == 0 && [dict get $current setup_wns] >= 0
       && [dict get $current slews] == 0 && [dict get $current caps] == 0
       && (![dict exists $current window] || [dict get $current window] <= $::env(ECO_PORT_WINDOW)) } {
    puts "ECO: nothing left to repair after [expr { $round - 1 }] rounds"
    break
  }
  set label r$round

  # Edits
  set step [clock seconds]
  set ::env(ECO_INPUT) $current_db
  set ::env(ECO_INPUT_SPEF) $objects/5_4_eco_$current_label.spef
  set ::env(ECO_HOLD_UNDER) [dict get $current under]
  set ::env(ECO_OUTPUT) 5_4_eco_${label}_grt.odb
  set ::env(ECO_SUMMARY) $objects/5_4_eco_${label}_edits.txt
  set groups {}
  foreach corner $::env(CORNERS) {
    set file $objects/5_4_eco_${current_label}_${corner}_groups.txt
    if { [file exists $file] } {
      lappend groups $file
    }
  }
  set ::env(ECO_INPUT_GROUPS) $groups
  if { [session eco_edit.tcl 5_4_eco_${label}_edit.log] } {
    set failed "round $round: the edits failed, see 5_4_eco_${label}_edit.log"
    break
  }
  set file [open $::env(ECO_SUMMARY)]
  set edits [read -nonewline $file]
  close $file
  set edit_time [expr { [clock seconds] - $step }]
  if { [dict get $edits added] + [dict get $edits removed] + [dict get $edits swapped] + [dict get $edits resized] == 0 } {
    puts "ECO: round $round changed no cell, so the rounds stop"
    break
  }

  # Routing
  # A pin without an access point (DRT-1231) stops the router. Its net is
  # then routed again as well, up to three times.
  set step [clock seconds]
  set ::env(ECO_INPUT) $::env(ECO_OUTPUT)
  set ::env(ECO_OUTPUT) 5_4_eco_$label.odb
  set ::env(ECO_DRC_REPORT) $::env(REPORTS_DIR)/5_4_eco_${label}_drc.rpt
  set ::env(ECO_EXTRA_PINS) {}
  set routed 0
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    set log 5_4_eco_${label}_route_$attempt.log
    if { ![session eco_route.tcl $log] } {
      set routed 1
      break
    }
    set file [open $::env(LOG_DIR)/$log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if { $pins eq {} } {
      break
    }
    foreach { all pin } $pins {
      lappend ::env(ECO_EXTRA_PINS) $pin
    }
    puts "ECO: round $round, pins without access points: $::env(ECO_EXTRA_PINS)"
  }
  set route_time [expr { [clock seconds] - $step }]
  if { !$routed } {
    set failed "round $round: routing failed, see $log"
    break
  }
  set round_violations [violations $::env(ECO_DRC_REPORT)]
  set added_violations 0
  foreach violation $round_violations {
    if { $violation ni $base_violations } {
      incr added_violations
    }
  }

  # Timing
  set current [summary [time_corners $::env(ECO_OUTPUT) $label] [llength $round_violations]]
  set current_db $::env(ECO_OUTPUT)
  set current_label $label
  puts [format "ECO round %d: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps, %d hold endpoints under %g ps,\
%d slew and %d capacitance violations%s, %d buffers added, %d removed, %d cells swapped and %d resized,\
%d nets routed again, %d router violations (%d added), edits %d s, routing %d s" \
    $round [dict get $current setup_wns] [dict get $current setup_tns] [dict get $current hold_wns] \
    [dict get $current hold_tns] [dict get $current under] $::env(ECO_HOLD_MARGIN) [dict get $current slews] \
    [dict get $current caps] \
    [expr { [dict exists $current window] ? [format ", port registers within %.1f ps" [dict get $current window]] : "" }] \
    [dict get $edits added] [dict get $edits removed] [dict get $edits swapped] [dict get $edits resized] \
    [dict get $edits nets] [llength $round_violations] $added_violations $edit_time $route_time]
  if { $added_violations > 0 } {
    set failed "round $round: the router added $added_violations violations, see [file tail $::env(ECO_DRC_REPORT)]"
    file copy -force $results/$current_db $results/5_route-failed.odb
    file copy -force $results/5_route_base.sdc $results/5_route-failed.sdc
    break
  }
  if { [better $current $best] } {
    set best $current
    set best_db $current_db
    set best_label $label
  }
}

# OUTPUT
# The best round that did not fail becomes 5_route, and the stage fails only
# if the first round did. The figures of the base and of that round go to a
# file that the choice of the variant for sign-off reads.
file copy -force $results/$best_db $results/5_route.odb
file copy -force $results/5_route_base.sdc $results/5_route.sdc
set out [open $results/5_4_eco_figures.txt w]
foreach { name figures } [list base $base eco $best] {
  puts $out "$name [dict remove $figures under]"
}
close $out
puts "ECO: 5_route is $best_db, [expr { [clock seconds] - $start }] s"
if { $failed ne "" } {
  if { [string match "round 1:*" $failed] } {
    error "ECO: $failed"
  }
  puts "ECO: $failed, so 5_route is the best round before it"
}
