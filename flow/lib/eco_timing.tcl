source $::env(SCRIPTS_DIR)/load.tcl

# TIMING AT ONE CORNER
# The session loads one corner's libraries, as sign-off does, extracts the
# database unless its SPEF is there already, and writes its figures for the
# ECO driver to read.
# The level's SDC is read again once the wires are annotated, as sign-off
# reads it. Its port budgets count from the mean clock arrival, which
# 5_route.sdc fixed at global routing, and the slice's setup read 3 ps worse
# with that.
set ::env(CORNERS) $::env(ECO_CORNER)
load_design $::env(ECO_DB) 5_route_base.sdc
set_propagated_clock [all_clocks]
if { ![file exists $::env(ECO_SPEF)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(SDC_FILE)

# FIGURES
set margin $::env(ECO_HOLD_MARGIN)
set under [llength [find_timing_paths -path_delay min -slack_max $margin \
  -group_path_count 1000000 -endpoint_path_count 1]]
set slews [sta::max_slew_violation_count]
set worst_slew 0
if { $slews > 0 } {
  set worst_slew [expr { [sta::max_slew_check_limit] - [sta::max_slew_check_slack] }]
}
set figures [list setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
  hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min] under $under \
  slews $slews worst_slew $worst_slew caps [sta::max_capacitance_violation_count]]

# A level's own clock figures (ECO_CLOCK_TCL): the port register window, in
# ps, and the port register groups in a file of their own for the next edits
if { [env_var_exists_and_non_empty ECO_CLOCK_TCL] } {
  source $::env(ECO_CLOCK_TCL)
  set clock_figures [eco_clock_figures [file rootname $::env(ECO_FIGURES)]_groups.txt]
  lappend figures window [dict get $clock_figures window]
}
set out [open $::env(ECO_FIGURES) w]
puts $out $figures
close $out

# REPORT
set report $::env(ECO_REPORT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
