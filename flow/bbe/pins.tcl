source $::env(FLOW_LIB)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set south_pool [dict create M5 [edge_tracks south M5]]
set west_pool [dict create M4 [edge_tracks west M4]]
set east_pool [dict create M4 [edge_tracks east M4]]

# Each group is spread evenly over its stretch of one edge, in bit order, each
# pin on the free track nearest its share.
proc spread_pins {pool_name side layer names from to} {
  upvar $pool_name pool
  set step [expr { double($to - $from) / [llength $names] }]
  set index 0
  foreach name $names {
    set position [expr { $from + ($index + 0.5) * $step }]
    place_edge_pin $side $layer $name [take_track pool $layer $position]
    incr index
  }
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# SOUTH-WEST CORNER
# The die's clock spine ends at the corner. The configuration port sits beside
# it, over the free column west of the trapezoid SRAMs.
set corner [$core xMin]
spread_pins south_pool south M5 {clk_core rst_core_n} $corner [expr { $corner + [microns 1.0] }]
set cfg_names [concat clk_cfg rst_cfg_n [ports_of cfg_*]]
spread_pins south_pool south M5 $cfg_names [expr { $corner + [microns 2.0] }] [expr { $corner + [microns 18.0] }]

# STREAMS
# Trapezoids enter on the west edge and coverage leaves on the east edge, both
# along the SRAM band and in the lower half of the edge.
set band_bottom [expr { [$core yMin] + [microns 1.0] }]
set band_top [expr { min([$core yMin] + [microns [expr { $::env(SRAM_BAND) - 1.0 }]], \
                         ([$die yMin] + [$die yMax]) / 2 - [microns 1.0]) }]
set trap_names [concat trap_valid trap_ready [ports_of trap_data*]]
spread_pins west_pool west M4 $trap_names $band_bottom $band_top
set cov_names [concat cov_valid cov_ready cov_last [ports_of cov_data*]]
spread_pins east_pool east M4 $cov_names $band_bottom $band_top

# SCAN
# The chain of slice i enters and leaves below that slice, so its scan_in and
# scan_out cross only the band (a functional-mode budget of 470 ps outside and
# 600 ps to the slice's first register). The top's own chains and scan_en take
# the stretch of the south edge between the SRAM groups.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bbe_slice" } {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set index 0
foreach slice [lsort -integer -index 0 $slices] {
  lassign $slice slice_left slice_right
  set middle [expr { ($slice_left + $slice_right) / 2 }]
  spread_pins south_pool south M5 [list "scan_in\[$index\]" "scan_out\[$index\]"] \
    [expr { $middle - [microns 1.0] }] [expr { $middle + [microns 1.0] }]
  incr index
}
set top_chains [lmap chain {8 9 10 11} { list "scan_in\[$chain\]" "scan_out\[$chain\]" }]
set scan_names [concat scan_en {*}$top_chains]
set scan_from [expr { [$die xMin] + [$die dx] * 2 / 5 }]
spread_pins south_pool south M5 $scan_names $scan_from [expr { $scan_from + [microns 25.0] }]

source [file join [file dirname [info script]] seam_straps.tcl]
