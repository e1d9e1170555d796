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

# INPUT
# Extraction in this session would leave wires that the detailed router
# reads as broken (DRT-0206 on nets that were not touched), so the edits are
# timed on the SPEF that the corner sessions wrote.
set start [clock seconds]
load_design $::env(ECO_INPUT) 5_route_base.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}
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

# SLEW AND CAPACITANCE
# The routed wires load their drivers more than the global-route estimate
# that the flow repaired to, so both limits are repaired with a 10% margin.
set step [clock seconds]
repair_design -slew_margin 10 -cap_margin 10 -verbose
lassign [count_changes] added swapped resized
puts "ECO: repair_design, $added cells added, $swapped swapped and $resized resized so far,\
  [expr { [clock seconds] - $step }] s"

# SETUP
# Rebuffering is left out. On a routed database it builds its trees from the
# global routes, and it stopped on a net whose route no longer reached all of
# its pins (RSZ-0074).
set step [clock seconds]
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -setup_margin 0 -sequence "vt_swap,sizeup,split" -verbose
}
lassign [count_changes] added swapped resized
puts "ECO: setup repair, $added cells added, $swapped swapped and $resized resized so far,\
  [expr { [clock seconds] - $step }] s"

# HOLD
set step [clock seconds]
if { $::env(ECO_HOLD_UNDER) > 0 } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
}
lassign [count_changes] added swapped resized
puts "ECO: hold repair, $added cells added, $swapped swapped and $resized resized so far,\
  [expr { [clock seconds] - $step }] s"

# The nets that the repairs made or changed have no parasitics until the
# corner sessions extract them, so these figures are optimistic.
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
puts "ECO: $added cells added, $swapped swapped, $resized resized, $moved moved,\
  [dict size $touched] nets to route again ($clocks clock nets), [expr { [clock seconds] - $step }] s"
set out [open $::env(ECO_SUMMARY) w]
puts $out [list added $added swapped $swapped resized $resized moved $moved \
  nets [dict size $touched] clock_nets $clocks]
close $out
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
