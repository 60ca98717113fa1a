# Timing repair after the clock tree

# Clock latency as the chip expects it
source [file join [file dirname [file normalize [info script]]] clock_latency.tcl]
clock_latency_trim

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
repair_timing_helper
detailed_placement
