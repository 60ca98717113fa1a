# Worst slack by path group, from the layout or from the hand-off views

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Read the routed database with its own extraction, or the views
# The layout is extracted before its constraints too, so that the port
# budgets take their reference registers with wires, as sign-off does.
set ::clock_tree_built 1
if {$::env(CHECK_SIDE) eq "layout"} {
  read_db $::env(CHECK_DB)
  extract_parasitics -for_timing -ext_model_file $::env(CHECK_RULES)
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(CHECK_RULES)
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design digne_orr
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation
}

# Write the worst end of each group
set out [open $::env(CHECK_RESULT) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    puts $out [format "%s {%s} %.4f" $side [$end path_group_name] [get_property $end slack]]
  }
}
close $out
puts "check_views: $::env(CHECK_SIDE) slacks written to $::env(CHECK_RESULT)"
