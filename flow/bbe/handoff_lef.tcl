read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ABSTRACT
# The tool writes the outline, the signal pins and an obstruction over the
# occupied area of every layer. It gives the supply nets only their M9
# straps, so VDD and VSS are written again below from the special wires.
set abstract $::env(HANDOFF_OUT).tool
write_abstract_lef -bloat_occupied_layers $abstract
set source [open $abstract]
set lines [split [string trimright [read $source] \n] \n]
close $source
file delete $abstract

# SUPPLY PINS
set supply_layers {M8 M9}
proc supply_pin { net_name use } {
  global block units supply_layers
  set text [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer_name $supply_layers {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
          continue
        }
        lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }] \
          [expr { double([$box xMax]) / $units }] [expr { double([$box yMax]) / $units }]]
      }
    }
    if { [llength $rects] == 0 } {
      error "$net_name has no strap on $layer_name"
    }
    lappend text "      LAYER $layer_name ;" {*}$rects
  }
  lappend text "    END" "  END $net_name"
  return $text
}

# OBSTRUCTIONS
# Only the routing layers through M7 are kept. M8 and M9 hold nothing but the
# supply straps, which are pins.
set blocked {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 } {
    lappend blocked [$layer getName]
  }
}

set output [open $::env(HANDOFF_OUT) w]
set skip_to ""
set in_obstruction 0
set keep_layer 1
foreach line $lines {
  if { $skip_to ne "" } {
    if { $line eq $skip_to } {
      set skip_to ""
    }
    continue
  }
  if { [regexp {^  PIN (VDD|VSS)$} $line -> net_name] } {
    puts $output [join [supply_pin $net_name [expr { $net_name eq "VDD" ? "POWER" : "GROUND" }]] \n]
    set skip_to "  END $net_name"
    continue
  }
  if { $line eq "  OBS" } {
    set in_obstruction 1
  } elseif { $in_obstruction && $line eq "  END" } {
    set in_obstruction 0
    set keep_layer 1
  } elseif { $in_obstruction && [regexp {^    LAYER (\S+) ;} $line -> layer_name] } {
    set keep_layer [expr { $layer_name in $blocked }]
  }
  if { $keep_layer } {
    puts $output $line
  }
}
close $output
