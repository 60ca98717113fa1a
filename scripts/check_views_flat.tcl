# Flat timing of the routed block at one corner

source [file join [file dirname [file normalize [info script]]] check_views_arcs.tcl]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Time the mode as the models were written, less drivers and port budgets
# Port budgets are read against the clock edge at the port, so that the
# slack shows the block's own arc.
set channel [open $::env(CHECK_SDC)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|source)\s}]
set sdc $::env(CHECK_OUT)/flat_$::env(CHECK_MODE).sdc
set channel [open $sdc w]
puts $channel "proc at_mean_arrival {clock} { list -clock \$clock }"
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Give the SRAMs' hold bound the form that the models carry
source [file join [file dirname [file normalize [info script]]] .. flow sram_hold_model.tcl]
set_port_conditions $::env(CHECK_PORTS)

# Read the parasitics once the port loads are set
read_spef $::env(CHECK_SPEF)
report_parasitic_annotation

write_port_arcs $::env(CHECK_PORTS) $::env(CHECK_RESULT)
