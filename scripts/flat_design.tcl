# LIBRARIES
# One corner a session, as sign-off times them. The SRAMs have a typical
# view only, which stands in at every corner with the SDC's 10% derate.
set corner $::env(FLAT_CORNER)
source [file join [file dirname [info script]] ../flow/lib/corner_libraries.tcl]

# NETLISTS
# The slice netlist defines bbe_slice, so the top links its eight copies as
# hierarchical instances rather than as the slice's timing model.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bbe

set slices [get_cells -filter "ref_name == bbe_slice" *]
if { [llength $slices] != 8 } {
  error "the top holds [llength $slices] bbe_slice instances, not 8"
}
foreach slice $slices {
  if { ![get_property $slice is_hierarchical] } {
    error "[get_full_name $slice] did not link to the slice netlist"
  }
}

# PARASITICS
# Sign-off writes a flat layout's SPEF with | as divider, so the divider is
# taken from each file.
proc read_level_spef { file_name args } {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file_name] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file_name
  sta::set_path_divider /
}

read_level_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_level_spef $::env(FLAT_SLICE_SPEF) -path [get_full_name $slice]
}

# A driver without parasitics is allowed only where it drives nothing, as on
# the SRAM read bits and port bits that the design leaves unread.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing {}
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver == "" } {
    set driver [get_ports -quiet $name]
  }
  if { $driver == "" } {
    error "cannot find the unannotated driver $name"
  }
  if { [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  error "[llength $missing] driven nets have no parasitics, the first at [lindex $missing 0]"
}

# CONSTRAINTS
# The top's func SDC sets the 5% derates and the SRAMs' 10%, and places the
# port delays at the mean clock arrival. Before the tree is built
# (FLAT_CLOCKS=ideal) the clocks stay ideal and the delays count from the edge.
set clocks [expr { [info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated" }]
if { $clocks ni {propagated ideal} } {
  error "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
set ::clock_tree_built [expr { $clocks == "propagated" }]
if { [info commands at_mean_arrival] == "" } {
  source $::env(SIGNOFF_SDC_TCL)
}
read_sdc $::env(FLAT_SDC)
if { $clocks == "propagated" } {
  set_propagated_clock [all_clocks]
}
