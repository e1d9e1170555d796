# A clock buffer at x, y (um) on input_net, driving a new clock net of its
# own name. ORFS sources the hooks inside a procedure, so the masters are global.
set ::clock_buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::clock_delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::clock_group_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc clock_buffer {name x y input_net {master ""}} {
  if { $master eq "" } {
    set master $::clock_buffer_master
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# A delay buffer ahead of one clock input pin, at the pin
proc clock_delay {name iterm} {
  lassign [$iterm getAvgXY] found x y
  set net [clock_buffer $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$iterm getNet] \
    $::clock_delay_master]
  $iterm disconnect
  $iterm connect $net
  return $net
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns $x]
}

proc pin_y {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns $y]
}
