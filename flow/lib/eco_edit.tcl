source $::env(SCRIPTS_DIR)/load.tcl

# A net's pins as a sorted list of names
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A master's size and the shapes of its pins and obstructions on the routing
# and cut layers. Masters with the same footprint differ only in their
# threshold voltage layers, so a swap between them leaves every wire in place.
proc footprint { master } {
  global footprints
  set name [$master getName]
  if { [dict exists $footprints $name] } {
    return [dict get $footprints $name]
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" } {
          lappend shapes [list [$mterm getName] [$layer getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] in {ROUTING CUT} } {
      lappend shapes [list {} [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set result [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  dict set footprints $name $result
  return $result
}

# Counts the cells added, the cells swapped to a master of the same footprint
# and the cells resized to another footprint
proc count_changes {} {
  global block masters
  set added 0
  set swapped 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      incr added
    } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      if { [footprint [[ord::get_db] findMaster [dict get $masters $name]]] eq [footprint [$inst getMaster]] } {
        incr swapped
      } else {
        incr resized
      }
    }
  }
  return [list $added $swapped $resized]
}

# The cells of the input database that are gone
proc count_removed {} {
  global block masters
  set kept 0
  foreach inst [$block getInsts] {
    if { [dict exists $masters [$inst getName]] } {
      incr kept
    }
  }
  return [expr { [dict size $masters] - $kept }]
}

# The max slew violations by pin, each with its limit, slew and slack (ps),
# read from the report of the loaded corners
proc slew_violations {} {
  set file $::env(OBJECTS_DIR)/5_4_eco_slew_check.txt
  report_check_types -max_slew -violators -digits 2 > $file
  set in [open $file]
  set text [read $in]
  close $in
  set found {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+) \(VIOLATED\)} $line all pin limit slew slack] } {
      dict set found $pin [list $limit $slew $slack]
    } elseif { [string match *VIOLATED* $line] } {
      error "ECO: slew report line not read: $line"
    }
  }
  return $found
}

# The stronger masters of a cell's drive family (same function and threshold
# voltage, a larger size), smallest first, for example INVx8_ASAP7_75t_R and
# up for INVx5_ASAP7_75t_R. Masters under DONT_USE_CELLS are left out.
proc stronger_cells { lib_cell } {
  set name [get_name $lib_cell]
  if { ![regexp {^([A-Za-z0-9]+)x(\d+)f?(_ASAP7_75t_[A-Z]+)$} $name all base size suffix] } {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells */${base}x*${suffix}] {
    set other [get_name $cell]
    if { ![regexp "^${base}x(\\d+)f?${suffix}\$" $other all other_size] || $other_size <= $size } {
      continue
    }
    set allowed 1
    foreach pattern [expr { [env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {} }] {
      if { [string match $pattern $other] } {
        set allowed 0
      }
    }
    if { $allowed } {
      dict set found $other $other_size
    }
  }
  set pairs {}
  dict for { other other_size } $found {
    lappend pairs [list $other $other_size]
  }
  return [lmap pair [lsort -integer -index 1 [lsort -index 0 $pairs]] { lindex $pair 0 }]
}

# The input's SPEF on every net that it names, at every corner
proc annotate_input {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_INPUT_SPEF)
  }
}

# INPUT
# Extraction in this session would leave wires that the detailed router
# reads as broken (DRT-0206 on nets that were not touched), so the edits are
# timed on the SPEF that the corner sessions wrote.
set start [clock seconds]
load_design $::env(ECO_INPUT) 5_route_base.sdc
set_propagated_clock [all_clocks]
annotate_input
set ::clock_tree_built 1
source $::env(SDC_FILE)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers

set block [ord::get_db_block]
set footprints {}
set masters {}
set places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set connections [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
puts "ECO: edit session loaded, [expr { [clock seconds] - $start }] s"

# PORT REGISTER WINDOW
# A level's own clock edits (ECO_CLOCK_TCL) come first, so that the repairs
# below time the new clock.
set clock_edits 0
if { [env_var_exists_and_non_empty ECO_CLOCK_TCL] && [env_var_exists_and_non_empty ECO_INPUT_GROUPS] } {
  source $::env(ECO_CLOCK_TCL)
  lassign [eco_clock_edit $::env(ECO_INPUT_GROUPS)] clock_removed clock_added
  set clock_edits [expr { $clock_removed + $clock_added }]
  puts "ECO: port register window, $clock_removed delay buffers taken out and $clock_added put in"
}

# SLEW AND CAPACITANCE
# The routed wires load their drivers more than the global-route estimate
# that the flow repaired to, so both limits are repaired with a 10% margin.
set step [clock seconds]
repair_design -slew_margin 10 -cap_margin 10 -verbose
lassign [count_changes] added swapped resized
puts "ECO: repair_design, $added cells added, $swapped swapped and $resized resized so far,\
  [expr { [clock seconds] - $step }] s"

# Drivers that repair_design leaves over the limit, as it did on eight of
# the band's broadcast nets to the slices in the fourth layout (about 98 fF,
# 400 um wide, 330 ps at SS behind an INVx5), are sized up within their
# family until their pin is 10% inside its limit at every loaded corner.
set step [clock seconds]
set sized 0
set unsized 0
dict for {pin figures} [slew_violations] {
  lassign $figures limit
  set sta_pin [get_pins $pin]
  set driver $sta_pin
  if { [get_property $sta_pin direction] ne "output" } {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"] 0]
  }
  set cell [get_cells -of_objects $driver]
  set original [get_name [get_lib_cells -of_objects $cell]]
  set done 0
  foreach master [stronger_cells [get_lib_cells -of_objects $cell]] {
    replace_cell $cell $master
    set worst [tcl::mathfunc::max [get_property $driver slew_max_rise] [get_property $driver slew_max_fall]]
    if { $worst <= 0.9 * $limit } {
      set done 1
      break
    }
  }
  if { $done } {
    incr sized
    puts "ECO: [get_full_name $cell] sized from $original to $master, [format %.1f $worst] ps (limit [format %.1f $limit] ps)"
  } else {
    incr unsized
    puts "ECO: [get_full_name $cell] ($original) has no size 10% inside the slew limit"
  }
}
puts "ECO: slew sizing, $sized drivers sized up, $unsized left, [expr { [clock seconds] - $step }] s"

# SETUP
# Rebuffering is left out. On a routed database it builds its trees from the
# global routes, and it stopped on a net whose route no longer reached all of
# its pins (RSZ-0074).
set step [clock seconds]
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -setup_margin 0 -sequence "vt_swap,sizeup,split" -verbose
}

# repair_timing leaves the nets of every move that it tried and took back
# without parasitics, so their paths read faster than they are. A round that
# routed at -0.9 ps read +0.3 ps here with no cell changed, and the rounds
# stopped. The SPEF is read again before any figure is judged.
annotate_input
lassign [count_changes] added swapped resized
puts "ECO: setup repair, $added cells added, $swapped swapped and $resized resized so far,\
  [expr { [clock seconds] - $step }] s"

# A level's own clock edits for setup (eco_skew_edit of ECO_CLOCK_TCL) take
# what sizing left. The hold repair below then times the new clocks.
if { [sta::worst_slack -max] < 0 && [env_var_exists_and_non_empty ECO_CLOCK_TCL] } {
  source $::env(ECO_CLOCK_TCL)
  if { [llength [info procs eco_skew_edit]] == 1 } {
    set skewed [eco_skew_edit]
    incr clock_edits $skewed
    puts "ECO: setup by clock skew, $skewed delay buffers put in"
  }
}

# HOLD
# Clock edits split nets that the SPEF names, so it is read again first.
set step [clock seconds]
if { $clock_edits > 0 } {
  annotate_input
}
if { $::env(ECO_HOLD_UNDER) > 0 || $clock_edits > 0 } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
}
lassign [count_changes] added swapped resized
puts "ECO: hold repair, $added cells added, $swapped swapped and $resized resized so far,\
  [expr { [clock seconds] - $step }] s"

# The nets that the repairs made have no parasitics until the corner
# sessions extract them, so these figures are optimistic.
annotate_input
puts [format "ECO edited, changed nets without parasitics: setup WNS %.1f TNS %.1f  hold WNS %.1f ps  %d slew violations" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::max_slew_violation_count]]

# PLACEMENT
# Every cell that kept its footprint is locked, so that legalization moves
# only the new cells and those whose footprint grew.
set step [clock seconds]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"
       && [footprint [[ord::get_db] findMaster [dict get $masters $name]]] eq [footprint [$inst getMaster]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO ROUTE AGAIN
# A net is drawn again from new guides when it gained or lost a pin, or when
# a cell on it moved or took another footprint, because its old wire no
# longer meets every pin. Swaps within a footprint keep their wires.
set touched {}
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    continue
  }
  if { [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
    lappend changed $inst
  } elseif { [footprint [[ord::get_db] findMaster [dict get $masters $name]]] ne [footprint [$inst getMaster]] } {
    lappend changed $inst
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $connections $name]
                             || [dict get $connections $name] ne [net_pins $net]) } {
    dict set touched $name $net
  }
}
set clocks 0
foreach net [dict values $touched] {
  if { [$net getSigType] eq "CLOCK" } {
    incr clocks
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# OUTPUT
lassign [count_changes] added swapped resized
set removed [count_removed]
puts "ECO: $added cells added, $removed removed, $swapped swapped, $resized resized, $moved moved,\
  [dict size $touched] nets to route again ($clocks clock nets), [expr { [clock seconds] - $step }] s"
set out [open $::env(ECO_SUMMARY) w]
puts $out [list added $added removed $removed swapped $swapped resized $resized moved $moved \
  nets [dict size $touched] clock_nets $clocks]
close $out
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
