# The platform's clock wire estimate (51 ohm/um) is far above M5, where the
# tree runs.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_buffers.tcl]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

# CLOCK GATES
# A clock gate whose registers spread over the band gets a deep tree of its
# own, and the builder then delays every other branch to match it. Each gate
# with more than 24 registers, or with registers more than 40 um apart (half
# the box's perimeter), is cloned once for each group of at most 24 within
# that spread, split by location, and every copy stands at the middle of its
# group. The copies share the gate's clock, enable and test-enable nets.
# Every gate then becomes an ICGx5 in LVT, which drives its group with no tree
# below it, so a gated register sits only one cell deeper than a free one.
# In the first top run, copies of the row register's gates over 24 flops
# spread across the band's height gave 93 ps of clock slew at TT.
set gate_limit 24
set gate_spread 40.0
proc split_sinks {sinks limit spread} {
  set xs [lmap iterm $sinks { pin_x $iterm }]
  set ys [lmap iterm $sinks { pin_y $iterm }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $spread) } {
    return [list $sinks]
  }
  set wide [expr { $width >= $height }]
  set keyed [lmap iterm $sinks x $xs y $ys { list [expr { $wide ? $x : $y }] $iterm }]
  set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit $spread] \
                 [split_sinks [lrange $sorted $half end] $limit $spread]]
}

proc centre_of {sinks} {
  set xs [lmap iterm $sinks { pin_x $iterm }]
  set ys [lmap iterm $sinks { pin_y $iterm }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
               [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

set gates [lmap inst [$block getInsts] {
  expr { [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue] }
}]
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set groups [split_sinks $sinks $gate_limit $gate_spread]
  if { [llength $groups] == 1 } {
    continue
  }
  lassign [centre_of [lindex $groups 0]] x y
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$copy"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$copy"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [centre_of $group] x y
    $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
detailed_placement
utl::info FLW 924 "$clones clock gate copies added."

# SINKS
# Everything comes off the net. The top's flops and gates are hung again
# below. The slices and the SRAMs wait for clock_repair.tcl, which taps each
# one from the finished tree: a slice ahead of the top's flops by its own
# insertion, an SRAM ahead of its flops.
set slice_pins {}
set sram_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { [$master getName] eq "bbe_slice" } {
    lappend slice_pins $iterm
  } elseif { [$master isBlock] } {
    lappend sram_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
foreach iterm [concat $slice_pins $sram_pins $top_sinks] {
  $iterm disconnect
}
set slice_pins [lsort -command { apply {{a b} { expr { [pin_x $a] < [pin_x $b] ? -1 : 1 } }} } $slice_pins]

# TRUNK
# From the corner pin north along the west edge into the channel between the
# SRAM band and the slices, then east to the middle of the slice row.
# Repeaters stand at most 120 um apart. At 80 um the second layout's trunk
# and spine took eight BUFx24 stages and 413 ps at SS to the leaves.
set slice_bottom [tcl::mathfunc::min {*}[lmap iterm $slice_pins {
  ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin] }]]
set sram_top [tcl::mathfunc::max {*}[lmap iterm $sram_pins {
  ord::dbu_to_microns [[[$iterm getInst] getBBox] yMax] }]]
set trunk_y [expr { ($sram_top + $slice_bottom) / 2 }]

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set corner_x [ord::dbu_to_microns [$pin_box xCenter]]
set corner_y [ord::dbu_to_microns [$pin_box yMax]]
set slice_xs [lmap iterm $slice_pins { pin_x $iterm }]
set middle_x [expr { ([lindex $slice_xs 0] + [lindex $slice_xs end]) / 2 }]
set east_steps [expr { int(ceil(($middle_x - $corner_x) / 120.0)) }]

set trunk_nets [list $clock_net]
lappend trunk_nets [clock_buffer clock_trunk_0 $corner_x [expr { $corner_y + 1.0 }] [lindex $trunk_nets end]]
lappend trunk_nets [clock_buffer clock_trunk_1 $corner_x $trunk_y [lindex $trunk_nets end]]
for {set step 1} {$step < $east_steps} {incr step} {
  set x [expr { $corner_x + ($middle_x - $corner_x) * $step / $east_steps }]
  lappend trunk_nets [clock_buffer clock_trunk_[expr { $step + 1 }] $x $trunk_y [lindex $trunk_nets end]]
}

# SPINE
# The root at the middle of the slice row drives one buffer for each pair of
# slices, and each of those drives the two leaves under its slices' clock
# pins, so every leaf sees the same three buffers and about the same wire.
# The binary spine of the earlier layouts had one level more.
proc mean_of {values} {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}
set root_net [clock_buffer clock_spine $middle_x $trunk_y [lindex $trunk_nets end]]
lappend trunk_nets $root_net
set leaf_nets {}
for {set first 0} {$first < [llength $slice_xs]} {incr first 2} {
  set pair [expr { $first / 2 }]
  set xs [lrange $slice_xs $first [expr { $first + 1 }]]
  set pair_net [clock_buffer clock_spine_$pair [mean_of $xs] $trunk_y $root_net]
  lappend trunk_nets $pair_net
  set leaf 0
  foreach x $xs {
    lappend leaf_nets [clock_buffer clock_spine_${pair}_$leaf $x $trunk_y $pair_net]
    incr leaf
  }
}

# COLUMNS
# Each leaf drives the top's flops and clock gates below its slice, so no
# register of the band is more than half a slice pitch of wire from its leaf.
# The tree builder fills each column from its leaf.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set slice_width [ord::dbu_to_microns [[[[lindex $slice_pins 0] getInst] getMaster] getWidth]]
set pitch [expr { $slice_width + $::env(SLICE_CHANNEL) }]
set column_sinks [lrepeat 8 0]
foreach iterm $top_sinks {
  set index [expr { int(floor(([pin_x $iterm] - $core_left + $::env(SLICE_CHANNEL) / 2.0) / $pitch)) }]
  set index [expr { min(max($index, 0), 7) }]
  $iterm connect [lindex $leaf_nets $index]
  lset column_sinks $index [expr { [lindex $column_sinks $index] + 1 }]
}

# The tree builder walks through special nets without buffering them, so the
# trunk and the spine above the leaves stay special until the tree is built.
# Its long-wire repair would split the planned segments, so it is left out.
foreach trunk_net $trunk_nets {
  $trunk_net setSpecial
}
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $strong_gate
    [[$inst findITerm GCLK] getNet] setSpecial
  }
}
detailed_placement
# The builder builds each leaf's tree and the clk_cfg tree alone. It would
# balance the gates as if their registers hung on their clock pins, since the
# gated nets have no tree of their own, so clock_repair.tcl balances the
# register groups instead.
set clock_nets [concat [lmap net $leaf_nets { $net getName }] [[[$block findBTerm clk_cfg] getNet] getName]]
# The builder takes the clock gates for macros and by default clusters them
# four at a time over up to 168 um. In the first trial of this spine the
# latest group's gate sat behind a cluster buffer whose wire took 52 ps, so
# gates are clustered over at most 25 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets $clock_nets \
  -macro_clustering_size 8 -macro_clustering_max_diameter 25]
if { [info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne "" } {
  lappend ::env(CTS_ARGS) -buf_list $::env(CTS_BUF_LIST)
}

utl::info FLW 920 "Clock trunk to x [format %.1f $middle_x] y [format %.1f $trunk_y], [llength $leaf_nets] leaves,\
  top sinks by column: $column_sinks; [llength $slice_pins] slice and [llength $sram_pins] SRAM pins wait for the tree."
