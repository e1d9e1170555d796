source [file join [file dirname [info script]] clock_buffers.tcl]
set block [ord::get_db_block]

# The trunk is routed like any other net from here on.
foreach net [$block getNets] {
  if { [$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
    $net clearSpecial
  }
}
estimate_parasitics -placement

proc mean {values} {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

# REGISTER GROUPS
# The registers are grouped by the cell that drives their clock pins (a leaf
# buffer of a column's tree or a clock gate). Every group is brought up to the
# latest group's mean arrival at SS by a chain of delay buffers of its own,
# which keeps the other loads of its driver where they are. The last buffer
# of a chain that drives registers is a BUFx12f. In the first trial of this
# tree a BUFx4f driving 15 flops took 45 ps and made the latest flop. A gate's chain
# goes ahead of its clock pin, so that the gate's clock comes as late as
# possible for the enable path, which the first run missed by 76 ps.
set top_clocks [get_pins -of_objects [get_cells -of_objects [all_registers -clock clk_core -clock_pins] \
  -filter "ref_name =~ SDFH*"] -filter "name == CLK"]

proc register_groups {clocks} {
  set groups [dict create]
  foreach pin $clocks {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

proc delay_group {name pins count} {
  set iterms [lmap pin $pins { sta::sta_to_db_pin $pin }]
  set gate [[[lindex $iterms 0] getNet] getFirstOutput]
  if { [string match ICG* [[[$gate getInst] getMaster] getName]] } {
    set iterms [list [[$gate getInst] findITerm CLK]]
  }
  set xs [lmap iterm $iterms { pin_x $iterm }]
  set ys [lmap iterm $iterms { pin_y $iterm }]
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set net [[lindex $iterms 0] getNet]
  for {set step 0} {$step < $count} {incr step} {
    set master $::clock_delay_master
    if { $step == $count - 1 && [llength $iterms] > 1 } {
      set master $::clock_group_master
    }
    set net [clock_buffer ${name}_$step $x $y $net $master]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc group_means {groups} {
  return [dict map {driver pins} $groups { mean [lmap pin $pins { late_arrival $pin }] }]
}

# One round pads every group that falls more than half a delay buffer short.
proc balance_round {round clocks target} {
  set groups [register_groups $clocks]
  set padded 0
  set index 0
  dict for {driver mean} [group_means $groups] {
    set count [expr { int(round(($target - $mean) / 18.0)) }]
    if { $count > 0 } {
      delay_group clock_balance_${round}_$index [dict get $groups $driver] $count
      incr padded $count
    }
    incr index
  }
  estimate_parasitics -placement
  return $padded
}

# TAPS
# An SRAM clock pin gets a buffer of its own beside the pin (tap_delay about
# 30 ps), which keeps the pin's load and the wire to it off the flops' leaf
# nets. A slice pin hangs on a spine or trunk net directly (tap_delay 0),
# since those nets carry no flops and the slices set the latest arrival. The
# pin goes to the node within reach whose arrival, plus the tap and the wire
# to the pin at wire_delay ps/um, comes latest without passing the target, and
# delay buffers make up the rest. arrival is late_arrival (SS) or
# early_arrival (FF).
proc tap_clock_pin {iterm name target arrival drivers reach wire_delay tap_delay} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set before {}
  set after {}
  foreach driver $drivers {
    lassign [$driver getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
    if { $distance > $reach } {
      continue
    }
    set expected [expr { [$arrival [get_pins [[$driver getInst] getName]/Y]] + $tap_delay + $wire_delay * $distance }]
    if { $expected <= $target } {
      lappend before [list $expected $driver]
    } else {
      lappend after [list $expected $driver]
    }
  }
  if { [llength $before] > 0 } {
    set best [lindex [lsort -real -index 0 $before] end 1]
  } else {
    set best [lindex [lsort -real -index 0 $after] 0 1]
  }
  if { $tap_delay > 0 } {
    $iterm connect [clock_buffer $name [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] [$best getNet]]
  } else {
    $iterm connect [$best getNet]
  }
  estimate_parasitics -placement

  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set delays 0
  while { [$arrival $pin] < $target - 8.0 && $delays < 12 } {
    clock_delay ${name}_delay_$delays $iterm
    estimate_parasitics -placement
    incr delays
  }
  utl::info FLW 922 "[[$iterm getInst] getName] at [format %.1f [$arrival $pin]] ps\
    (target [format %.1f $target] ps) from [[$best getInst] getName] and $delays delay buffers."
}

# A tap must come from the free part of the tree, never from below a clock gate.
proc free_tree_buffer {inst} {
  while { ![string match clock_spine* [$inst getName]] } {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
  }
  return 1
}

set trunk_drivers {}
set tree_drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clock_trunk* $name] || [string match clock_spine* $name] } {
    lappend trunk_drivers [$inst findITerm Y]
  } elseif { ([string match clkbuf* $name] || [string match delaybuf* $name]) && [free_tree_buffer $inst] } {
    lappend tree_drivers [$inst findITerm Y]
  }
}

# SLICE TAPS
# A slice's flops should see the top's registers, which the balance below
# brings to the latest group's mean, so its pin leads that mean by the
# slice's own insertion at SS.
set slice_target [expr { [tcl::mathfunc::max {*}[dict values [group_means [register_groups $top_clocks]]]] \
  - $::env(SLICE_CLOCK_LATENCY) }]
set index 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bbe_slice" } {
    tap_clock_pin [$inst findITerm clk_core] clock_slice_$index $slice_target late_arrival $trunk_drivers 40.0 0.5 0.0
    incr index
  }
}

# GROUP BALANCE
# The slice taps load the spine, so the groups are balanced after them. Two
# rounds bring every group to the latest one, and a third after the SRAM
# taps makes up for their load on the tree.
set balance_target [tcl::mathfunc::max {*}[dict values [group_means [register_groups $top_clocks]]]]
set padded [balance_round 0 $top_clocks $balance_target]
incr padded [balance_round 1 $top_clocks $balance_target]

# SRAM TAPS
# Each SRAM leads the mean of its own flops (those that drive its inputs and
# take its outputs) by the advance below, at FF, where its hold is checked.
# The output SRAMs take the full 50 ps of their hold, since their paths have
# over 400 ps of setup slack. The trapezoid SRAMs lead by 15 ps only. Their
# read paths into the scanner gain the advance and their input paths from the
# loader (+53 ps placed) lose it, so the smaller advance keeps both sides near
# +25 ps at SS.
set advance {fakeram_256x64 50.0 fakeram_256x128 15.0}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] eq "bbe_slice" } {
    continue
  }
  set cell [get_cells [$inst getName]]
  set flops [concat \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells] \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells]]
  set flop_clocks {}
  foreach flop $flops {
    if { [string match SDFH* [get_property $flop ref_name]] } {
      lappend flop_clocks [get_pins -of_objects $flop -filter "name == CLK"]
    }
  }
  set target [expr { [mean [lmap pin $flop_clocks { early_arrival $pin }]] - [dict get $advance [$master getName]] }]
  tap_clock_pin [$inst findITerm clk] clock_sram_$index $target early_arrival $tree_drivers 80.0 0.25 30.0
  incr index
}
incr padded [balance_round 2 $top_clocks $balance_target]
set arrivals [lmap pin $top_clocks { late_arrival $pin }]
utl::info FLW 921 "[dict size [register_groups $top_clocks]] register groups balanced to\
  [format %.1f $balance_target] ps at SS with $padded delay buffers: flops at\
  [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps."
detailed_placement

source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] scan_enable.tcl]
detailed_placement
