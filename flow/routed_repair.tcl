# Repair on extracted parasitics

# Hold the routed design to 0.41 ns of slew in this step
# Sign-off's extraction read one routed net's slew 20% over this step's
# (0.5154 against 0.4308 ns at a clock gate's GATE pin), past the 10% in
# hand, which the router trims to 8% where many pins would qualify.
set_max_transition 0.41 [current_design]

# Rounds of repair, routing and extraction at the slow corner's rules, for
# slew and load limits first, then setup and hold under the flow's SDC.
set margin $::env(ROUTED_LIMIT_MARGIN)
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES_slow)] \
  -design_args [list -slew_margin $margin -cap_margin $margin -match_cell_footprint] \
  -hold_margin $::env(ROUTED_HOLD_MARGIN)
