# Hand-off views of the routed block

# Each session loads one corner. A second corner loaded beside it would lend
# the fast model the slow clock-to-output and hide hold misses at the top.
# Models are timed from the mode's SDC less its set_driving_cell lines,
# because write_timing_model counts a port's driver into every arc.

set design digne_orr
set task $::env(VIEW_TASK)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set corner_name $::env(VIEW_CORNER_NAME)
set out $::env(VIEW_DIR)
set work $out/logs

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Extract the corner once, in its functional session
set spef $out/${design}_$corner_name.spef
if {$task eq "model" && $mode eq "func"} {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $spef
}
read_spef $spef

# Constraints, without the drivers for a model
set channel [open $::env(PROJECT_ROOT)/constraints/${design}_$mode.sdc]
set sdc [read $channel]
close $channel
if {$task eq "model"} {
  set sdc [join [lsearch -all -inline -not -regexp [split $sdc \n] {^\s*set_driving_cell\s}] \n]
}
set task_sdc $work/${design}_${mode}_${corner_name}_$task.sdc
set channel [open $task_sdc w]
puts $channel $sdc
close $channel
set ::clock_tree_built 1
set ::env(SDC_CORNER) $corner_name
read_sdc $task_sdc
set_propagated_clock [all_clocks]

# Carry the SRAMs' hold bound into the model
if {$task eq "model"} {
  source [file join [file dirname [file normalize [info script]]] sram_hold_model.tcl]
}

# Read the parasitics again, so that the port loads count
read_spef $spef

# Write the timing model and give it its caveat
if {$task eq "model"} {
  foreach name {delay_early delay_late check_late hold_margin} {
    if {![info exists ::$name]} {
      error "views: the constraints set no SRAM derate $name"
    }
  }
  set library ${design}_${mode}_$corner_name
  write_timing_model -library_name $library $work/$library.lib
  set note "$design in $mode mode at $corner_name, from the routed layout with\
this corner's extracted parasitics and the mode's constraints less set_driving_cell.\
The kit gives the SRAMs a typical (TT 1.8 V 25 C) model only. At this corner the\
constraints scale their delays by $::delay_late late and $::delay_early early and their\
setup checks by $::check_late. Their hold checks carry $::hold_margin ns of added hold requirement as\
an early check derate. Setup and hold arcs include the block's on-chip-variation\
derate (late 1.05, early 0.95); clock-to-output arcs carry none and take the\
set_timing_derate -cell_delay of the level above."
  set channel [open $work/$library.lib]
  set text [read $channel]
  close $channel
  if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
    error "views: no comment attribute in $work/$library.lib"
  }
  regsub {\n} $text "\n/* $note */\n" text
  set channel [open $out/$library.lib w]
  puts -nonewline $channel $text
  close $channel
  puts "views: $out/$library.lib written"
}

# Write the constraints as timed, and the netlists and abstract once
# The constraints pick each port budget's reference register by its clock
# arrival at the corner, so they are written at every corner.
if {$task eq "timed"} {
  write_sdc -no_timestamp $out/${design}_${mode}_$corner_name.sdc
  puts "views: $out/${design}_${mode}_$corner_name.sdc written"
}
if {$task eq "timed" && $mode eq "func" && $corner eq "slow"} {

  # Leave out cells without a timing view, and fill alone in the supply netlist
  set physical {}
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fill $name
      }
      if {![$master isBlock] && [llength [get_lib_cells -quiet */$name]] == 0} {
        lappend physical $name
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out/${design}_pg.v
  puts "views: netlists written without [llength $physical] and [llength $fill] physical masters"

  # Open met5 in the abstract. The bloated obstruction covers the supply
  # straps, which are the only met5 shapes of the block, and the top could
  # then reach its pins on neither side of them.
  write_abstract_lef -bloat_occupied_layers $work/$design.lef
  set channel [open $work/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set section ""
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set section [expr {$layer eq "met5" ? "drop" : "obs"}]
    }
    if {$section eq "drop"} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} {
    error "views: the abstract has no met5 obstruction to open"
  }
  set channel [open $out/$design.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "views: $out/$design.lef written, $dropped met5 obstruction lines left out"
}
puts "views: $task $mode $corner_name done"
