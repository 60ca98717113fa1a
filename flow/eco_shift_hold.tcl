# Hold repair of an ECO under the shift constraints

# As after the base layout's tree (shift_hold.tcl): in shift the four clocks
# are one tester clock, and the new registers' paths from other domains need
# hold buffers that the functional repairs never see. The cells of the base
# layout are locked here, which the placement check's padding rule reads
# as a fault beside the SRAMs, so legality is left to sign-off's check.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file join [file dirname [file normalize [info script]]] cell_padding.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/4_cts.odb
