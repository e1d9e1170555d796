# Netlist steps before the floorplan, in this order.
set netlist_steps_dir [file dirname [file normalize [info script]]]
source $netlist_steps_dir/scan_swap.tcl
source $netlist_steps_dir/reset_split.tcl
