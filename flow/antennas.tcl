# Antenna repair on the global routes

# Keep 30% below the allowed ratios, because the detailed routes run longer
# than the global ones and the SRAM inputs have only the gate area that
# their LEF copies were given.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
