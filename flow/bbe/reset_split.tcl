# Reset root for the port gates: trap_ready and cov_valid are gated with the
# synchronized core reset, whose net reaches every clk_core register. Without
# this step the placement's repair hangs their gates at leaves of the reset's
# buffer tree, and the path from the synchronizer through that tree to the
# port is the top's worst (cov_valid, -50.7 ps at SS after global route in the
# run at 5c532ac). Here the gates' pins stay on the net at the synchronizer,
# and every other load of that net moves behind a pair of inverters, under
# which the repair builds the tree. A buffer would not do: the buffer removal
# before timing-driven placement takes buffers out, and one marked dont_touch
# stops the placement's repair, which cannot buffer in front of its input
# (RSZ-3006). The logic is unchanged.
#
# The ports are RESET_SPLIT_PORTS. For each input of a port's driver the step
# walks back through buffers (synthesis buffers the reset net) to the net's
# root, and takes the one input whose root reaches at least RESET_SPLIT_FANOUT
# loads through buffers. All ports must lead to the same root, or the step
# stops the flow. Their gates' pins move onto the root itself.

proc reset_split_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc reset_split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reset_split_buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reset_split_root {net} {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![reset_split_is_buffer [$driver getInst]] } {
      return $net
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" } {
      return $net
    }
    set net $input
  }
}

# Loads below a net, through buffers.
proc reset_split_leaf_count {net} {
  set count 0
  foreach iterm [reset_split_loads $net] {
    set inst [$iterm getInst]
    if { [reset_split_is_buffer $inst] } {
      set output [reset_split_buffer_output $inst]
      if { $output != "NULL" } {
        incr count [reset_split_leaf_count $output]
      }
    } else {
      incr count
    }
  }
  return $count
}

proc reset_split_inverter {block master name input output} {
  set inst [odb::dbInst_create $block $master $name]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      [$inst findITerm [$mterm getName]] connect $input
    } else {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  return $inst
}

proc reset_split {ports inverter_master fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root NULL
  set keep {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      error "reset_split: no port $name"
    }
    set driver [[$bterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      error "reset_split: port $name has no driver"
    }
    set found {}
    foreach iterm [[$driver getInst] getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set input_root [reset_split_root [$iterm getNet]]
      if { [reset_split_leaf_count $input_root] >= $fanout } {
        lappend found [list $input_root $iterm]
      }
    }
    if { [llength $found] != 1 } {
      error "reset_split: port $name leads to [llength $found] nets of $fanout loads or more, not one"
    }
    lassign [lindex $found 0] net pin
    if { $root != "NULL" && [$net getId] != [$root getId] } {
      error "reset_split: ports $ports lead to different nets, [$root getName] and [$net getName]"
    }
    set root $net
    lappend keep $pin
  }

  set leaves [reset_split_leaf_count $root]
  set master [$db findMaster $inverter_master]
  if { $master == "NULL" } {
    error "reset_split: no master $inverter_master"
  }
  set middle [odb::dbNet_create $block "[$root getName]_tree_n"]
  set tree [odb::dbNet_create $block "[$root getName]_tree"]
  set first [reset_split_inverter $block $master reset_tree_root_n $root $middle]
  set second [reset_split_inverter $block $master reset_tree_root $middle $tree]

  set keep_ids {}
  foreach pin $keep {
    lappend keep_ids [$pin getId]
    if { [[$pin getNet] getId] != [$root getId] } {
      $pin disconnect
      $pin connect $root
    }
  }
  set moved 0
  foreach iterm [reset_split_loads $root] {
    if { [$iterm getInst] == $first || [lsearch -exact $keep_ids [$iterm getId]] >= 0 } {
      continue
    }
    $iterm disconnect
    $iterm connect $tree
    incr moved
  }
  puts "reset_split: [$root getName] ($leaves loads through buffers) keeps [llength $keep] port gate pins and drives the rest through reset_tree_root_n and reset_tree_root ($moved loads moved to [$tree getName])"
}

reset_split $::env(RESET_SPLIT_PORTS) $::env(RESET_SPLIT_INVERTER) $::env(RESET_SPLIT_FANOUT)
