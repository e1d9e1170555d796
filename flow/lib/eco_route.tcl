source $::env(SCRIPTS_DIR)/load.tcl

# DETAILED ROUTING OF THE CHANGED NETS
# The edit session left the changed nets without wires and with new guides.
# Every net that keeps its wire is routed already, so the router draws only
# the others.
load_design $::env(ECO_INPUT) 5_route_base.sdc
set block [ord::get_db_block]

# The router can stop on a pin of an untouched net that has no access point
# (DRT-1231). The driver then names those pins here, and their nets are drawn
# again as well.
set extra 0
foreach pin [expr { [env_var_exists_and_non_empty ECO_EXTRA_PINS] ? $::env(ECO_EXTRA_PINS) : {} }] {
  set iterm [$block findITerm $pin]
  set net NULL
  if { $iterm ne "NULL" } {
    set net [$iterm getNet]
  } elseif { [set bterm [$block findBTerm $pin]] ne "NULL" } {
    set net [$bterm getNet]
  }
  if { $net eq "NULL" } {
    error "ECO: pin $pin not found"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr extra
  }
}
if { $extra > 0 } {
  puts "ECO: $extra more nets to route again for pins without access points"
}

set arguments [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
if { ![design_is_routed] } {
  error "ECO: open nets left after detailed routing"
}
