# Hand-off views of the routed block

# Each corner is written in a session of its own, since a second corner
# loaded beside it would lend the fast view the slow clock-to-output. The
# Liberty model is timed from the mode's SDC less its set_driving_cell
# lines, because the block's own ports must not carry a driver into every
# arc at the level above.

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set design digne_orr

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Extract and keep the corner's parasitics, once for both modes
set spef $out/${design}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $spef
}
read_spef $spef

# Constraints without the drivers
set sdc [read [set channel [open $::env(PROJECT_ROOT)/constraints/${design}_$mode.sdc]]][close $channel]
set kept [lsearch -all -inline -not -regexp [split $sdc \n] {^\s*set_driving_cell\s}]
set view_sdc $out/${design}_${mode}_view.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Timing model
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
}

# Constraints as timed, LEF and netlist once
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells [get_lib_cells {*/sky130_fd_sc_hd__fill_* */sky130_fd_sc_hd__tapvpwrvgnd_1}] $out/$design.v
  }
}
puts "views: $mode $corner written to $out"
