# Hold repair under the shift constraints

# In shift the four clocks are one tester clock, so paths between domains
# see the trees' different latencies. These paths are crossings in the
# functional constraints, which leave out their hold checks, so they are
# repaired here, in a session that reads the shift constraints alone.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
source [file join [file dirname [file normalize [info script]]] cell_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/4_cts.odb
