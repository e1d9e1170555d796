# SEAM ROWS
# Neighbouring slices face each other with their seam pins on M4 and M6, and
# the seam wires cross the channels straight. Over the height of those pins
# the core grid's M6 straps in the channels, and the vias on them, are taken
# out, so that no strap runs beside a seam pin. In the third layout one strap
# beside a seam pin of slice 7 left an M6 spacing violation after routing.
set block [ord::get_db_block]
set slices [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "bbe_slice" ? $inst : [continue] }
}]
set slices [lsort -command { apply {{a b} {
  expr { [[$a getBBox] xMin] < [[$b getBBox] xMin] ? -1 : 1 } }} } $slices]

set seam_low ""
set seam_high ""
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
  if { ![string match {[ew][ae]st_*} [$mterm getName]] } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set low [$box yMin]
      set high [$box yMax]
      if { $seam_low eq "" || $low < $seam_low } { set seam_low $low }
      if { $seam_high eq "" || $high > $seam_high } { set seam_high $high }
    }
  }
}
set margin [ord::microns_to_dbu 1.0]
set slice_y [[[lindex $slices 0] getBBox] yMin]
set keep_out_low [expr { $slice_y + $seam_low - $margin }]
set keep_out_high [expr { $slice_y + $seam_high + $margin }]

proc on_m6 {box} {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via eq "NULL" } {
      set via [$box getBlockVia]
    }
    return [expr { [[$via getBottomLayer] getName] eq "M6" || [[$via getTopLayer] getName] eq "M6" }]
  }
  return [expr { [[$box getTechLayer] getName] eq "M6" }]
}

set removed 0
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  set channel_low [[$left getBBox] xMax]
  set channel_high [[$right getBBox] xMin]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMin] >= $channel_low && [$box xMax] <= $channel_high
             && [$box yMax] > $keep_out_low && [$box yMin] < $keep_out_high && [on_m6 $box] } {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
}
utl::info FLW 925 "$removed grid shapes on and beside M6 taken out of the channels between\
  [format %.2f [ord::dbu_to_microns $keep_out_low]] and [format %.2f [ord::dbu_to_microns $keep_out_high]] um."
