# Repair on extracted parasitics

# Rounds of repair, routing and extraction at the slow corner's rules, for
# slew and load limits first, then setup and hold under the flow's SDC.
set margin $::env(ROUTED_LIMIT_MARGIN)
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES_slow)] \
  -design_args [list -slew_margin $margin -cap_margin $margin -match_cell_footprint] \
  -hold_margin $::env(ROUTED_HOLD_MARGIN)
