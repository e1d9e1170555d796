# LIBRARIES
# One corner a session. With both corners loaded, the fast model gets the
# slow clock-to-output. The SRAMs have a typical view only, which stands in
# at both corners, so every SRAM-path figure in the models is an estimate.
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] ../lib/corner_libraries.tcl]
read_liberty $::env(HANDOFF_SLICE_LIB)

# LAYOUT AND PARASITICS
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# write_timing_model counts the port driver into every arc (25 ps at SS) and
# the port load into the base of every output table, so the model is written
# without the SDC's set_driving_cell and set_load. The mode SDC keeps both.
set view $::env(HANDOFF_VIEW)
if { $view eq "model" } {
  foreach command {set_driving_cell set_load} {
    rename $command sdc_$command
    proc $command { args } {}
  }
}
set ::clock_tree_built 1
if { [info commands at_mean_arrival] == "" } {
  source $::env(SIGNOFF_SDC_TCL)
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# VIEWS
# The model keeps the insertion delay of the clock tree in every arc, and the
# tool leaves out port delays and derates. It writes VDD and VSS as signal
# inputs, so they become supply pins here.
if { $view eq "model" } {
  set name bbe_[string tolower $corner]
  write_timing_model -library_name $name -cell_name bbe $::env(HANDOFF_OUT)
  set model [open $::env(HANDOFF_OUT)]
  set text [read $model]
  close $model

  set note "$corner corner with extracted parasitics. The SRAMs have a typical view only, so their paths are estimates."
  if { ![regsub {comment\s*: "";} $text "comment : \"$note\";" text] } {
    error "the model of $corner has no empty comment to fill"
  }
  if { ![regsub {(nom_voltage\s*: ([0-9.]+);)} $text "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);" text] } {
    error "the model of $corner has no nom_voltage"
  }
  set replacements {}
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set signal "    pin(\"$pin\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
    if { [string first $signal $text] < 0 } {
      error "the model of $corner has no signal pin $pin to replace"
    }
    lappend replacements $signal "    pg_pin($pin) {\n      pg_type : $type;\n      voltage_name : $pin;\n    }"
  }
  set model [open $::env(HANDOFF_OUT) w]
  puts -nonewline $model [string map $replacements $text]
  close $model

# The mode SDC is the project's own with the register that each port delay
# counts from written in, so that it reads without sign-off's sdc.tcl. The
# register is the one nearest the mean clock arrival at this corner.
} elseif { $view eq "sdc" } {
  set source [open $::env(HANDOFF_SDC)]
  set text [read $source]
  close $source
  set loader "if \{ \[info commands at_mean_arrival\] == \"\" \} \{\n  source \$::env(SIGNOFF_SDC_TCL)\n\}\n"
  if { [string first $loader $text] < 0 } {
    error "$::env(HANDOFF_SDC) does not load at_mean_arrival as expected"
  }
  set replacements [list $loader ""]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set reference [get_full_name [lindex [at_mean_arrival $clock_name] end]]
    lappend replacements "\[at_mean_arrival $clock_name\]" "\[list -clock $clock_name -reference_pin {$reference}\]"
  }
  set text [string map $replacements $text]
  if { [string first at_mean_arrival $text] >= 0 } {
    error "$::env(HANDOFF_SDC) calls at_mean_arrival in a form that is not replaced"
  }
  set output [open $::env(HANDOFF_OUT) w]
  puts -nonewline $output $text
  close $output
} else {
  error "HANDOFF_VIEW is $view, not model or sdc"
}
