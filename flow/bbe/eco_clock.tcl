# PORT REGISTER WINDOW (ECO stage of the top)
# Sign-off counts the trap_ and cov_ port budgets from the mean clock arrival
# at the top's own flops, and the specification holds the port registers
# within 25 ps of that mean at every corner. The clock tree balances its
# register groups at SS only, and the fourth layout left the loader's beat
# registers 24.8 ps late at SS and 27.0 ps late at FF. The timing sessions
# measure each port register group's offsets here, one corner a session, and
# the edit session takes a delay buffer out of the balance chain of a group
# that is late, or puts one into a group that is early.

source [file join [file dirname [info script]] clock_buffers.tcl]

# Arrival midway between early and late, as the flat clock check takes it
proc eco_mid_arrival { pin } {
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
}

# The instance that drives a clock pin's net
proc eco_clock_driver { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    error "ECO: the clock of [get_full_name $pin] has no driver"
  }
  return [$driver getInst]
}

# The clock pins of the top's own flops on clk_core, and of the flops on the
# trap_ and cov_ ports. SRAMs and slices are no top flops.
proc eco_port_clock_pins {} {
  set top {}
  foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match fakeram* $ref] && $ref ne "bbe_slice" } {
      dict set top [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  if { [dict size $top] == 0 } {
    error "ECO: clk_core reaches no top flop"
  }
  set ports {}
  set inputs [get_ports {trap_valid trap_data[*] cov_ready}]
  set outputs [get_ports {trap_ready cov_valid cov_data[*] cov_last}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to $outputs -startpoints_only -flat]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $top $name] } {
      dict set ports $name [dict get $top $name]
    }
  }
  if { [dict size $ports] == 0 } {
    error "ECO: no flop found on the trap_ and cov_ ports"
  }
  return [list [dict values $top] [dict values $ports]]
}

# Figures of one corner: the window (largest offset of a port register from
# the mean, in ps) for the driver, and one line a port register group in
# FILE: the group's driver, its earliest and latest offset, and the delay of
# the delay buffer ahead of the driver, if it has one (0 otherwise).
proc eco_clock_figures { file } {
  lassign [eco_port_clock_pins] top ports
  set total 0.0
  foreach pin $top {
    set total [expr { $total + [eco_mid_arrival $pin] }]
  }
  set mean [expr { $total / [llength $top] }]
  set groups {}
  set window 0.0
  foreach pin $ports {
    set offset [expr { [eco_mid_arrival $pin] - $mean }]
    set window [expr { max($window, abs($offset)) }]
    set inst [eco_clock_driver $pin]
    dict lappend groups [$inst getName] $offset
    set drivers([$inst getName]) $inst
  }
  set out [open $file w]
  dict for { driver offsets } $groups {
    set inst $drivers($driver)
    set delay 0.0
    set ahead NULL
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set ahead [[[$inst findITerm A] getNet] getFirstOutput]
    }
    if { $ahead ne "NULL" && [string match clock_balance_* [[$ahead getInst] getName]] } {
      set name [[$ahead getInst] getName]
      set delay [expr { [eco_mid_arrival [get_pins $name/Y]] - [eco_mid_arrival [get_pins $name/A]] }]
    }
    puts $out [list $driver [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $delay]
  }
  close $out
  return [dict create window $window mean $mean]
}

# Edits of the edit session. FILES are the group files of the round before,
# one a corner. A group whose latest register lies more than
# ECO_PORT_WINDOW ps after the mean at some corner loses the delay buffer
# ahead of its driver, where that brings every register of the group within
# the window at every corner; the fourth layout's beat groups would move by
# about 18 ps at SS and 10 ps at FF. A group more than the window early gets
# a delay buffer ahead of its driver on the same terms, with the delay that
# the delay buffers of the design take at each corner. Returns the number of
# buffers taken out and put in.
proc eco_clock_edit { files } {
  set window $::env(ECO_PORT_WINDOW)
  set groups {}
  set delays {}
  foreach file $files {
    set in [open $file]
    foreach line [split [read -nonewline $in] \n] {
      lassign $line driver early late delay
      dict lappend groups $driver [list $early $late $delay]
      if { $delay > 0 } {
        dict lappend delays $file $delay
      }
    }
    close $in
  }
  set block [ord::get_db_block]
  set removed 0
  set added 0
  dict for { driver figures } $groups {
    if { [llength $figures] != [llength $files] } {
      continue
    }
    set late [tcl::mathfunc::max {*}[lmap figure $figures { lindex $figure 1 }]]
    set early [tcl::mathfunc::min {*}[lmap figure $figures { lindex $figure 0 }]]
    set inst [$block findInst $driver]
    if { $inst eq "NULL" } {
      error "ECO: the clock driver $driver is gone"
    }
    if { $late > $window } {
      # Only a delay buffer of the balance chain goes, and only if the group
      # stays inside the window at every corner without it.
      set fits [expr { [lindex $figures 0 2] > 0 }]
      foreach figure $figures {
        lassign $figure e l d
        if { $d <= 0 || $l - $d > $window || $e - $d < -$window } {
          set fits 0
        }
      }
      if { !$fits } {
        puts "ECO: port register group $driver is [format %.1f $late] ps late, and no delay buffer can go"
        continue
      }
      set a [$inst findITerm A]
      set middle [$a getNet]
      set ahead [[$middle getFirstOutput] getInst]
      if { [llength [$middle getITerms]] != 2 } {
        puts "ECO: port register group $driver is [format %.1f $late] ps late, and its delay buffer has other loads"
        continue
      }
      set input [[$ahead findITerm A] getNet]
      set name [$ahead getName]
      $a disconnect
      odb::dbInst_destroy $ahead
      odb::dbNet_destroy $middle
      $a connect $input
      incr removed
      puts "ECO: port register group $driver was [format %.1f $late] ps late, took out $name"
    } elseif { $early < -$window && [string match BUF* [[$inst getMaster] getName]] } {
      set fits 1
      set index 0
      foreach figure $figures file $files {
        lassign $figure e l
        set d [expr { [dict exists $delays $file]
                      ? [tcl::mathfunc::min {*}[dict get $delays $file]] : 0 }]
        if { $d <= 0 || $e + $d < -$window || $l + $d > $window } {
          set fits 0
        }
      }
      if { !$fits } {
        puts "ECO: port register group $driver is [format %.1f $early] ps early, and no delay buffer fits"
        continue
      }
      set a [$inst findITerm A]
      lassign [$a getAvgXY] found x y
      set name clock_window_$added
      set buffer [odb::dbInst_create $block $::clock_delay_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$a getNet]
      $a disconnect
      $a connect $net
      [$buffer findITerm Y] connect $net
      incr added
      puts "ECO: port register group $driver was [format %.1f $early] ps early, put in $name"
    }
  }
  return [list $removed $added]
}

# SETUP BY CLOCK SKEW (edit session, after the setup repair)
# A setup endpoint that sizing leaves failing gets a delay buffer ahead of
# the driver of its capture group (a clock gate or a buffer whose loads are
# all register clock pins), so the group's clock comes later. The buffer
# stays only if, with every loaded corner timed again, the endpoint gains,
# every path launched from the group keeps ECO_SKEW_MARGIN ps of setup
# slack, every data and enable pin of the group keeps its hold slack at 0 or
# above (the hold repair that follows brings it to its margin), and the
# group's latest clock stays within the latest top flop's, so neither the
# insertion delay nor the skew grows. The edge generator's add and clamp
# cross from one spine's registers to the next, whose clock arrived about
# 90 ps earlier with the derates in the routed top. Groups with port
# registers are left to the window edits above.
#
# A group whose own launched paths leave no room (the edge generator's
# gate copies hold base and edges registers of one edge together) leaves
# the failing register alone to be delayed: up to ECO_SKEW_BUFFERS delay
# buffers go ahead of its clock pin, one at a time, each on the same terms
# for that register, until the endpoint has ECO_SKEW_MARGIN ps of slack.
# The margin covers the wire of the new clock nets, which has no parasitics
# until the corner sessions extract it. A register alone may come up to
# ECO_SKEW_LATE ps after the latest top flop. On the fifth layout's routed
# top (latest flop 550 ps, earliest 479 ps at SS) that keeps insertion and
# skew inside the specification's 600 and 100 ps. Returns the number of
# buffers put in.
proc eco_group_pins { inst } {
  set out [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]
  set net [[$inst findITerm $out] getNet]
  set clocks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
      return {}
    }
    lappend clocks $pin
  }
  return $clocks
}

proc eco_pin_slack { pins kind } {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc eco_skew_name {} {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst clock_skew_$index] ne "NULL" } {
    incr index
  }
  return clock_skew_$index
}

# A delay buffer ahead of a clock input iterm, at that pin; returns the
# buffer, its output net and the net it was fed from
proc eco_skew_insert { clock_input } {
  set block [ord::get_db_block]
  lassign [$clock_input getAvgXY] found x y
  set name [eco_skew_name]
  set buffer [odb::dbInst_create $block $::clock_delay_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set feed [$clock_input getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  $clock_input disconnect
  $clock_input connect $net
  [$buffer findITerm Y] connect $net
  return [list $buffer $net $feed]
}

proc eco_skew_remove { clock_input buffer net feed } {
  $clock_input disconnect
  $clock_input connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The figures that decide whether a delay stays, for the clock pins CLOCKS
# of one group or register
proc eco_skew_figures { endpoint clocks name } {
  set cells [lmap pin $clocks { get_cells -of_objects $pin }]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set inputs [get_pins -of_objects $cells -filter "direction == input && name != CLK"]
  if { $name ne "" } {
    set inputs [concat $inputs [get_pins [list $name/ENA $name/SE]]]
  }
  return [list [get_property $endpoint slack_max] [eco_pin_slack $outputs max] [eco_pin_slack $inputs min] \
    [tcl::mathfunc::max {*}[lmap pin $clocks { get_property $pin arrival_max_rise }]]]
}

proc eco_skew_group { name endpoint margin latest } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set clocks [eco_group_pins $inst]
  if { [llength $clocks] == 0 } {
    puts "ECO: capture group $name drives more than register clock pins, left as it is"
    return 0
  }
  set gate [expr { [string match ICG* [[$inst getMaster] getName]] ? $name : "" }]
  set before [get_property $endpoint slack_max]
  set clock_input [$inst findITerm [expr { $gate ne "" ? "CLK" : "A" }]]
  lassign [eco_skew_insert $clock_input] buffer net feed
  lassign [eco_skew_figures $endpoint $clocks $gate] after launch hold group_latest
  set line "endpoint [get_full_name $endpoint] [format %.1f $before] to [format %.1f $after] ps,\
    launch [format %.1f $launch] ps, hold [format %.1f $hold] ps, latest clock [format %.1f $group_latest]\
    of [format %.1f $latest] ps"
  if { $after > $before && $launch >= $margin && $hold >= 0 && $group_latest <= $latest } {
    puts "ECO: capture group $name delayed by [$buffer getName], $line"
    return 1
  }
  eco_skew_remove $clock_input $buffer $net $feed
  puts "ECO: capture group $name not delayed, $line"
  return 0
}

proc eco_skew_register { endpoint margin latest limit } {
  set cell [get_cells -of_objects $endpoint]
  set clock [get_pins -of_objects $cell -filter "name == CLK"]
  set clock_input [sta::sta_to_db_pin $clock]
  set start [get_property $endpoint slack_max]
  set added 0
  while { $added < $limit } {
    set before [get_property $endpoint slack_max]
    lassign [eco_skew_insert $clock_input] buffer net feed
    lassign [eco_skew_figures $endpoint [list $clock] ""] after launch hold clock_latest
    if { !($after > $before && $launch >= $margin && $hold >= 0 && $clock_latest <= $latest) } {
      eco_skew_remove $clock_input $buffer $net $feed
      puts "ECO: register [get_full_name $cell] not delayed further, [format %.1f $before] to [format %.1f $after] ps\
        would leave launch [format %.1f $launch] ps, hold [format %.1f $hold] ps, clock [format %.1f $clock_latest]\
        of [format %.1f $latest] ps"
      break
    }
    incr added
    if { $after >= $margin } {
      break
    }
  }
  set slack [get_property $endpoint slack_max]
  puts "ECO: register [get_full_name $cell] delayed by $added buffers, endpoint [format %.1f $start] to\
    [format %.1f $slack] ps, clock at [format %.1f [get_property $clock arrival_max_rise]] of [format %.1f $latest] ps"
  return $added
}

proc eco_skew_edit {} {
  set block [ord::get_db_block]
  set margin [expr { [info exists ::env(ECO_SKEW_MARGIN)] ? $::env(ECO_SKEW_MARGIN) : 10 }]
  set limit [expr { [info exists ::env(ECO_SKEW_BUFFERS)] ? $::env(ECO_SKEW_BUFFERS) : 3 }]
  lassign [eco_port_clock_pins] top ports
  set port_cells [lmap pin $ports { get_full_name [get_cells -of_objects $pin] }]
  set latest [tcl::mathfunc::max {*}[lmap pin $top { get_property $pin arrival_max_rise }]]
  set register_latest [expr { $latest + ([info exists ::env(ECO_SKEW_LATE)] ? $::env(ECO_SKEW_LATE) : 0) }]
  set endpoints [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
  set tried {}
  set added 0
  foreach endpoint $endpoints {
    if { [get_property $endpoint slack_max] >= 0 } {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    set clock [get_pins -of_objects $cell -filter "name == CLK"]
    if { [llength $clock] != 1 || ![string match SDFH* [get_property $cell ref_name]] } {
      continue
    }
    if { [get_full_name $cell] in $port_cells } {
      puts "ECO: [get_full_name $cell] is a port register, left as it is"
      continue
    }
    set name [[eco_clock_driver $clock] getName]
    if { $name ni $tried } {
      lappend tried $name
      incr added [eco_skew_group $name $endpoint $margin $latest]
    }
    if { [get_property $endpoint slack_max] < 0 } {
      incr added [eco_skew_register $endpoint $margin $register_latest $limit]
    }
  }
  return $added
}
