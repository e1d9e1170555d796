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
# registers are left to the window edits above. Returns the number of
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

proc eco_skew_edit {} {
  set block [ord::get_db_block]
  set margin [expr { [info exists ::env(ECO_SKEW_MARGIN)] ? $::env(ECO_SKEW_MARGIN) : 10 }]
  lassign [eco_port_clock_pins] top ports
  set port_cells [lmap pin $ports { get_full_name [get_cells -of_objects $pin] }]
  set latest [tcl::mathfunc::max {*}[lmap pin $top { get_property $pin arrival_max_rise }]]
  set drivers {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set clock [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
    if { [llength $clock] != 1 } {
      continue
    }
    set inst [eco_clock_driver $clock]
    if { ![dict exists $drivers [$inst getName]] } {
      dict set drivers [$inst getName] $endpoint
    }
  }
  set added 0
  dict for { name endpoint } $drivers {
    set inst [$block findInst $name]
    set clocks [eco_group_pins $inst]
    if { [llength $clocks] == 0 } {
      puts "ECO: capture group $name drives more than register clock pins, left as it is"
      continue
    }
    set cells [lmap pin $clocks { get_cells -of_objects $pin }]
    if { [llength [lmap cell $cells { expr { [get_full_name $cell] in $port_cells ? 1 : [continue] } }]] > 0 } {
      puts "ECO: capture group $name holds port registers, left as it is"
      continue
    }
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    set inputs [get_pins -of_objects $cells -filter "direction == input && name != CLK"]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set inputs [concat $inputs [get_pins [list $name/ENA $name/SE]]]
    }
    set before [get_property $endpoint slack_max]

    # The buffer goes in, and the group is timed again.
    set clock_input [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
    lassign [$clock_input getAvgXY] found x y
    set index 0
    while { [$block findInst clock_skew_$index] ne "NULL" } {
      incr index
    }
    set buffer_name clock_skew_$index
    set buffer [odb::dbInst_create $block $::clock_delay_master $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed [$clock_input getNet]
    set net [odb::dbNet_create $block ${buffer_name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    $clock_input disconnect
    $clock_input connect $net
    [$buffer findITerm Y] connect $net

    set after [get_property $endpoint slack_max]
    set launch [eco_pin_slack $outputs max]
    set hold [eco_pin_slack $inputs min]
    set group_latest [tcl::mathfunc::max {*}[lmap pin $clocks { get_property $pin arrival_max_rise }]]
    set line "endpoint [get_full_name $endpoint] [format %.1f $before] to [format %.1f $after] ps,\
      launch [format %.1f $launch] ps, hold [format %.1f $hold] ps, latest clock [format %.1f $group_latest]\
      of [format %.1f $latest] ps"
    if { $after > $before && $launch >= $margin && $hold >= 0 && $group_latest <= $latest } {
      incr added
      puts "ECO: capture group $name delayed by $buffer_name, $line"
    } else {
      $clock_input disconnect
      $clock_input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      puts "ECO: capture group $name not delayed, $line"
    }
  }
  return $added
}
