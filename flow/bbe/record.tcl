source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/report.tcl
# The stage is named from the results folder, so that another variant's
# database (../signoff/6_final) is read with its own SPEF.
load_design $::env(RECORD_STAGE).odb $::env(RECORD_STAGE).sdc

# Placed databases have ideal clocks. From the tree on, clocks are propagated
# and the SDC is read again, since its port budgets follow the tree.
set stage [string index [file tail $::env(RECORD_ODB)] 0]
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
}
set spef [file rootname $::env(RECORD_ODB)].spef
if { [file exists $spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  # Clock wires as the tree step estimated them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set prefix $::env(RECORD_PREFIX)
write_summary ${prefix}_summary.txt
set out [open ${prefix}_summary.txt a]
foreach corner $::env(CORNERS) {
  puts $out [format "hold WNS %-7s %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
close $out

# FLOORPLAN FIGURES
set block [ord::get_db_block]
if { $stage == 3 } {
  set out [open ${prefix}_floorplan.txt w]
  set die [$block getDieArea]
  puts $out [format "die              %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set macros {}
  set own 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      lappend macros [list [$inst getName] $inst]
    } elseif { ![string match TAPCELL* [$master getName]] } {
      incr own
    }
  }
  puts $out "own cells        $own (no macros, no taps)"
  set previous ""
  foreach pair [lsort -dictionary -index 0 $macros] {
    set inst [lindex $pair 1]
    set box [$inst getBBox]
    set line [format "%-16s %-34s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" [[$inst getMaster] getName] \
      [$inst getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    if { [[$inst getMaster] getName] eq "bbe_slice" && $previous ne "" } {
      append line [format "  channel %.3f" [ord::dbu_to_microns [expr { [$box xMin] - [$previous xMax] }]]]
    }
    if { [[$inst getMaster] getName] eq "bbe_slice" } {
      set previous $box
    }
    puts $out $line
  }
  foreach side {west east south north} {
    set names {}
    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set edge [expr { [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                         [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside" }]
        if { $edge eq $side } {
          lappend names [regsub {\[\d+\]$} [$bterm getName] {[*]}]
        }
      }
    }
    puts $out "pins $side: [lsort -unique $names]"
  }
  close $out
}

# TIMING
set out [open ${prefix}_timing.txt w]
close $out
report_checks -path_delay max -corner ss -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> ${prefix}_timing.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end \
  -digits 1 >> ${prefix}_timing.txt
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -format end \
  -digits 1 >> ${prefix}_timing.txt
report_tns -digits 1 >> ${prefix}_timing.txt
report_wns -digits 1 >> ${prefix}_timing.txt

# CLOCK ARRIVALS
# Latest arrival at SS and earliest at FF, with the SDC's derates, from the
# clock pin.
if { $stage < 4 } {
  return
}
proc arrival_line {label pins} {
  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  set early [lmap pin $pins { get_property $pin arrival_min_rise }]
  set late_mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  set early_mean [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
  return [format "%-22s %5d  SS %6.1f %6.1f %6.1f  FF %6.1f %6.1f %6.1f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$late] $late_mean [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] $early_mean [tcl::mathfunc::max {*}$early]]
}

proc flop_clocks {cells} {
  set pins {}
  foreach cell $cells {
    if { [string match SDFH* [get_property $cell ref_name]] } {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

set out [open ${prefix}_clock.txt w]
puts $out [format "%-22s %5s  %-22s  %-22s" group pins "SS min mean max" "FF min mean max"]
puts $out [arrival_line "top flops clk_core" [flop_clocks [all_registers -clock clk_core -cells]]]
puts $out [arrival_line "top flops clk_cfg" [flop_clocks [all_registers -clock clk_cfg -cells]]]
puts $out [arrival_line "slice clock pins" [get_pins -of_objects [get_cells -hier -filter "ref_name == bbe_slice"] \
  -filter "name == clk_core"]]
puts $out [arrival_line "trap_ input flops" [flop_clocks [get_fanout -from [get_ports {trap_valid trap_data[*]}] \
  -endpoints_only -only_cells]]]
puts $out [arrival_line "trap_ready flops" [flop_clocks [get_fanin -to [get_ports trap_ready] \
  -startpoints_only -only_cells]]]
puts $out [arrival_line "cov_ output flops" [flop_clocks [get_fanin -to [get_ports {cov_valid cov_data[*] cov_last}] \
  -startpoints_only -only_cells]]]
puts $out [arrival_line "cov_ready flops" [flop_clocks [get_fanout -from [get_ports cov_ready] \
  -endpoints_only -only_cells]]]
set port_flops [flop_clocks [concat \
  [get_fanout -from [get_ports {trap_valid trap_data[*] cov_ready}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {trap_ready cov_valid cov_data[*] cov_last}] -startpoints_only -only_cells]]]
puts $out [arrival_line "all port flops" $port_flops]
foreach corner {SS FF} property {arrival_max_rise arrival_min_rise} {
  set arrivals [lmap pin $port_flops { get_property $pin $property }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  puts $out [format "  port flops at %s: %.1f ps before and %.1f ps after their mean" $corner \
    [expr { $mean - [tcl::mathfunc::min {*}$arrivals] }] [expr { [tcl::mathfunc::max {*}$arrivals] - $mean }]]
}
foreach sram [get_cells -hier -filter "ref_name =~ fakeram*"] {
  set name [regsub {^u_(feeder|out_buffer)\.} [get_full_name $sram] {}]
  set flops [concat \
    [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only -only_cells] \
    [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -endpoints_only -only_cells]]
  puts $out [arrival_line [string range $name 0 21] [get_pins -of_objects $sram -filter "name == clk"]]
  puts $out [arrival_line "  its flops" [flop_clocks $flops]]
}
close $out
report_clock_skew -digits 1 >> ${prefix}_clock.txt
report_clock_skew -hold -digits 1 >> ${prefix}_clock.txt
